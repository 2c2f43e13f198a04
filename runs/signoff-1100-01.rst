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
stamps count that file too, so that a change to it rebuilds the grade. With the new stamps both levels were built
again from the floorplan on, and their final DEFs and netlists came out byte for byte as before. ``make signoff-own
GRADE=1100`` on commit 44d8866 then passed every own script, ``targets`` included:

.. code-block:: text

   PASS outline                core 125.658 x 188.190 um, height to width 1.50 (1.3 to 1.5), die 127.818 x 190.350 um
   PASS utilization            start 53.0% (53% +- 1), routed 55.7% of 23648 um2 (cells with a signal pin and macros)
   PASS reserved_m6            36301 M6 shapes of the partition, 0 of 992 reserved tracks reached
   PASS slvt_share             451 of 52659 cells SLVT, 0.9% (25% at most)
   PASS port_clocks_slow       8738 registers, insertion delay 454.0 ps at the top's and 458.0 ps at the banks' (mean 456.7 ps), skew 29.8 ps, worst 17.7 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 257.6 ps at the top's and 260.8 ps at the banks' (mean 259.7 ps), skew 22.9 ps, worst 12.6 ps from the mean (30 at most)
   PASS ir_split               partition 0.52% (0.6%), top 2.27% (2.4%), together 2.79% (3%)
   PASS strip_clearance     105338 top M4 shapes, 1100 bank wires in the pin strips of 4 instances, 0 closer than 40 nm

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
