release-1.0: the release run from a clean checkout
==================================================

``make signoff`` (comparing with ``runs/signoff.csv``, not recording) from a clean clone of commit cad5848 in a new,
empty build folder (``build/`` linked to a folder made for the run), at the fixed 4 threads of the layout flow. It
rebuilt both levels from synthesis, built the hand-off folder, ran the sign-off command on the bank and on the
top, and the own scripts. It took 3,483 s and exited 0.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run/own.log

The ``record`` check passed at both levels (``PASS  record       16 of 16 items passed``): every main figure lies
within its tolerance of the closing run signoff-07's, and in fact equals it:

.. code-block:: text

   l2f_bank figures: synth_cells=9028 die_area_um2=24330 core_area_um2=20294 cell_area_um2=1880.2 power_mw=55.451 setup_slack_ns=0.052011 hold_slack_ns=0.013752
   l2f_top figures: synth_cells=29592 die_area_um2=1.3715e+05 cell_area_um2=8193.2 wire_length_um=1.0042e+06 power_mw=238.99 setup_slack_ns=0.02725 hold_slack_ns=0.013209

The bank's goal passed (die area 24,330 um² against 24,330.2). The top's only open item is ``ir``, at 11.653% on VDD
and 10.519% on VSS, the ``tool:`` row of ``signoff/pending``, with the own analysis standing in for it.

Own scripts, from the run's ``own.log``:

.. code-block:: text

   scan-sim: PASS
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.52 mV (2.074% of 0.7 V) on VSS with the pins model, limit 2.4%
   check_targets l2f_bank: PASS
   PASS port_clocks_slow       8738 registers, insertion delay 408.8 ps at the top's and 406.9 ps at the banks' (mean 407.5 ps), skew 31.9 ps, worst 17.3 ps from the mean (30 at most)
   PASS port_clocks_fast       8738 registers, insertion delay 228.3 ps at the top's and 234.2 ps at the banks' (mean 232.2 ps), skew 27.6 ps, worst 14.9 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   check_targets l2f_top: PASS
   PASS strip_clearance     104002 top M4 shapes, 788 bank wires in the pin strips of 4 instances, 0 closer than 40 nm

The flat run's summary and both budget tables equal signoff-07's line for line. The final DEFs of both levels and
the top's budget stage equal signoff-07's byte for byte; of the hand-off folder, the Liberty files, abstracts,
netlists and constraints have the same checksums, and the GDS and SPEF files differ only in their write times (the
GDS records' time fields, and the SPEF's ``*DATE`` line).

Not covered by this run: the ``lock`` check, which compares the locked limits with the specification's copy
outside the checkout and had nothing to compare against in the fresh clone (it passed in signoff-07); and the own
checks on their bad inputs, which were run on signoff-07's build at commit 59b0f3f and each failed as it should
(``scan-sim-fails``, ``xcheck-fails``, ``flat-fails``, ``ir-top-fails``, ``targets-fails``,
``strip-clearance-fails``, ``signoff-status-fails``, ``check-views-bank-fails``, ``check-routed-bank-fails``,
``check-top-fails``, ``check-bank-fails``, all exit 0).
