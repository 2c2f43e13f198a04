signoff-1100-01: first sign-off of the 1,100 MHz grade
=====================================================

``make signoff-1100-record`` on commit 1d0a900, in the build folder of bank-1100-02 and top-1100-02 (the layouts
after the grade's one rebudget, ``runs/grade-1100-01.rst``). It took 52 minutes. Its figures were recorded into
``runs/signoff.csv`` under ``l2f_bank_1100`` and ``l2f_top_1100``; the 1,000 MHz part's rows were not touched.

.. code-block:: text

   l2f_bank_1100 0 SIGNOFF PASS l2f_bank_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2f_top_1100 1 SIGNOFF FAIL l2f_top_1100 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 2 see build/signoff-run_1100/own.log

The top failed on ``ir`` alone, the same fault of the sign-off command as the 1,000 MHz part's
``l2f_top:ir`` row: each bank's current enters the grid at one node beside its centre column, and the check read
12.773% on VDD and 11.531% on VSS against 2.4%. The row ``l2f_top_1100:ir`` was added to ``signoff/pending``
during this run, which the command had already read, so the verdict is FAIL rather than OPEN. The own analysis
``make ir-top GRADE=1100``, with each bank's current spread along its pins, read 1.695% on VDD and 2.273% on VSS.

The own scripts all passed but ``targets`` on the bank, which stopped at once: the check reads the partition's
outline from its settings file, and the grade's settings file only includes the 1,000 MHz part's. The floorplan
checks now read the file that holds the outline and layers (``flow/l2f_bank/config.mk``), and the grade's build
stamps count that file too, so that a change to it rebuilds the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz part (signoff-07)
     - 1,100 MHz grade (signoff-1100-01)
   * - bank setup, SS / hold (ps)
     - +52.0 / +13.8
     - +41.7 / +10.5
   * - top setup, SS / hold (ps)
     - +27.3 / +13.2
     - +22.4 / +13.8
   * - flat setup SS / hold FF (ps)
     - +27.0 / +13.2
     - +20.4 / +13.8
   * - bank power / top power, TT (mW)
     - 55.45 / 239.0
     - 60.78 / 261.33
   * - bank cells / top cells, synthesis
     - 9,028 / 29,592
     - 9,026 / 29,582
   * - SLVT share, bank / top
     - 0.2% / 0.2%
     - 0.1% (17 of 14,035) / 0.9% (451 of 52,659)
   * - static drop, own analysis: VDD / VSS / both levels
     - 1.55% / 2.07% / 2.55%
     - 1.695% / 2.273% / 2.79%
   * - port registers from their mean, SS / FF (ps)
     - 17.3 / 14.9
     - 17.7 / 12.6
   * - insertion delay of ``clk`` to the port registers, SS / FF (ps)
     - 407.5 / 232.2
     - 456.7 / 259.7

The flat run, on the sign-off's exported layouts and parasitics, gave the figures of flat-1100-02 to the tenth of a
picosecond: setup +20.4 ps (``cmd_data[5]`` to the fill unit's command gate), hold +13.8 ps, every port of the four
instances within the grade's budgets at both corners. The bank's locked outline goal passed. The design-rule deck
ran on 280 of the top's 1,400 windows and 52 of the bank's 260, as in the 1,000 MHz part.
