signoff-07: the closing run
===========================

``make signoff-record`` on commit 7ed0b79 (the flow of b6b95c8 with the records of top-18 and signoff-06), in the
build folder of signoff-06, where only the top's stages from the clock tree on were redone. It took 49 minutes.
Its figures were recorded into
``runs/signoff.csv`` and committed as cad5848.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 0 see build/signoff-run/own.log

The top is top-19: the clock tree hook no longer keeps a delay buffer that takes a bank past the mean, so
``u_bank1`` took a ``BUFx10`` trim alone (21.6 ps before the mean to 0.3 ps), and the budget stage then buffered 34
ports. The bank is bank-31's layout with its views written on the cut-resistant extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-05 (top-17)
     - signoff-06 (top-18)
     - signoff-07 (top-19)
   * - top setup, SS (ns)
     - 0.0781
     - 0.0268
     - 0.0273
   * - top hold (ns)
     - 0.0111
     - 0.0132
     - 0.0132
   * - top power, TT (mW)
     - 238.7
     - 239.0
     - 239.0
   * - top cells in the final DEF, without fillers, decaps and taps
     - not counted so
     - 53,313
     - 53,337
   * - flat setup SS / hold FF (ps)
     - 81.8 / 11.1
     - 23.9 / 13.2
     - 27.0 / 13.2
   * - port registers from their mean, SS / FF (ps)
     - 18.0 / 17.8
     - 31.9 / 15.3
     - 17.3 / 14.9
   * - closest bank input to its minimum budget at FF (ps)
     - 14.9 (5.1 short)
     - 25.8
     - 25.9
   * - top static drop, own analysis, VDD / VSS
     - 1.547% / 2.074%
     - 1.547% / 2.074%
     - 1.547% / 2.074%

The bank's figures are those of signoff-05 (setup +52.0 ps, hold +13.8 ps, 55.45 mW), with its goal passing:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s

Own scripts, from ``build/signoff-run/own.log``:

.. code-block:: text

   scan-sim: PASS
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.52 mV (2.074% of 0.7 V) on VSS with the pins model, limit 2.4%
   PASS port_clocks_slow       8738 registers, insertion delay 408.8 ps at the top's and 406.9 ps at the banks' (mean 407.5 ps), skew 31.9 ps, worst 17.3 ps from the mean (30 at most)
   PASS port_clocks_fast       8738 registers, insertion delay 228.3 ps at the top's and 234.2 ps at the banks' (mean 232.2 ps), skew 27.6 ps, worst 14.9 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   PASS strip_clearance     104002 top M4 shapes, 788 bank wires in the pin strips of 4 instances, 0 closer than 40 nm

The top's ``ir`` item read 11.653% on VDD and 10.519% on VSS, with each bank's current drawn at its centre column
as in signoff-06 (the lines are quoted there and in ``signoff/pending``). The final budget table is in
``doc/budgets.rst``.

Not run in this command: the own checks on their bad inputs (the ``-fails`` targets); the flat run's new budget
check was seen to fail on its bad input on top-18's build (``make flat-fails``).
