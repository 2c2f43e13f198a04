signoff-05: the top on the bank's abstract with its strip wires
===============================================================

``make signoff`` ran as one command, started on commit dac43bd, and took about 1 hour 52 minutes. The bank was not
rebuilt (bank-31); its abstract was written again with the bank's own M4 wires in the pin strip
(``runs/signoff-04.rst``), and the top was built on it from its floorplan onwards (top-17) to GDS and its views. The
sign-off command ran on the bank and on the top with ``--record``, and then the own scripts. The own step read the
makefiles when it started, after commit a8cbd36 had added the check of the top's M4 clearance to the banks' strip
wires (``make strip-clearance``) to it; that commit changed no input of the layouts or of the sign-off runs. Each
level's figures in ``runs/signoff.csv`` are this run's.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 0 see build/signoff-run/own.log

The bank
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 21 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  macros       7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 126 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  corners      11 of 11 items passed, 131 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  routing      6 of 6 items passed, 313 s
   PASS  rtl          6 of 6 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 602 s
   PASS  crossings    2 of 2 items passed, 672 s
   PASS  bench        13 of 13 items passed, 710 s
   PASS  coverage     3 of 3 items passed, 961 s
   PASS  power        3 of 3 items passed, 1016 s
   PASS  exceptions   3 of 3 items passed, 1065 s
   PASS  clocks       10 of 10 items passed, 1065 s
   PASS  constrained  19 of 19 items passed, 1066 s
   PASS  gatesim      20 of 20 items passed, 1070 s
   PASS  sdc          20 of 20 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  ir           2 of 2 items passed, 1100 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures as in signoff-03 (bank-31, ``runs/bank-31.rst``): setup +52.0 ps at the slow corner, hold +13.8 ps at the
fast corner, clock skew 21.8 ps, port-register skew 14.0 ps, 55.45 mW, static drop 0.474% (VDD), 13,728 placed
cells. The drc deck ran on 52 of the 260 windows; 20,039 markers lay in 9 rules that stock blocks break too.

The top
-------

top-17 differs from top-16 in the bank's abstract alone. After the tree the four banks' port registers sat 1.5 to
4.5 ps past ``clk``'s mean latency at placement, so neither delay cells nor a trim buffer went on their clock pins.
The ECO stage, with 25 ps of setup margin and 10 ps of hold margin, on its own extraction: setup 80.4 ps and hold
1.5 ps before its repair, 80.6 ps and 12.2 ps after it. Its budget step put one ``BUFx2`` on 18 ports of ``u_bank2``
and ``u_bank3`` (request inputs and three scan inputs, all at the fast corner) and counted the closest port 15.6 ps
inside its budget at the slow corner and 5.4 ps at the fast one.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    2 of 2 items passed, 161 s
   PASS  bench        14 of 14 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 475 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  rtl          6 of 6 items passed, 790 s
   PASS  grid         7 of 7 items passed, 927 s
   PASS  lvs          7 of 7 items passed, 1137 s
   PASS  power        4 of 4 items passed, 1173 s
   PASS  macros       7 of 7 items passed, 1269 s
   PASS  parasitics   3 of 3 items passed, 1309 s
   PASS  electrical   13 of 13 items passed, 1310 s
   PASS  slack        36 of 36 items passed, 1316 s
   PASS  corners      11 of 11 items passed, 1316 s
   PASS  gatesim      20 of 20 items passed, 1437 s
   PASS  routing      6 of 6 items passed, 1812 s
   OPEN  ir           0 of 2 items passed, 2078 s
           fail drop/VDD: 11.653 % (at most 2.4), 81.6 mV at u_bank1 (284.715, 294.053) [open: tool: ...]
           fail drop/VSS: 10.519 % (at most 2.4), 73.6 mV at u_bank2 (64.881, 96.048) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 3352 s
   PASS  exceptions   3 of 3 items passed, 3909 s
   PASS  constrained  19 of 19 items passed, 3911 s
   PASS  clocks       16 of 16 items passed, 3911 s
   PASS  sdc          21 of 21 items passed, 3915 s
   PASS  drc          3 of 3 items passed, 4785 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +78.1 ps at the slow corner (+28.5 ps in top-16), hold +11.1 ps at the fast corner, 238.7 mW (221.8
mW of it in the four banks), 51,921 placed cells at the top and 4 x 13,728 in the banks (106,833), clock latency 408
ps, clock skew 36.8 ps, port skew 18.5 ps; mutants 30 of 30 and 20 of 20. The drc deck ran on 280 of the 1,400
windows and found nothing beyond the 15 rules that stock blocks break too (334,753 markers). ``ir`` reads as before,
with each bank's current drawn at one column (``signoff/pending``).

Own scripts
-----------

.. code-block:: text

   scan-sim: PASS
   l2f_bank: traced 8 chains, 2489 flops, longest 329; 2489 scan flops and 0 plain flops in l2f_bank itself
   l2f_bank: shifted 8 chains, 585 shifts
   l2f_top: traced 48 chains, 22313 flops, longest 474; 12357 scan flops and 0 plain flops in l2f_top itself
   l2f_top: shifted 48 chains, 730 shifts
   xcheck: PASS
   rtl: PASS, 17 signals, 200 cycles after reset
   netlist: PASS, 17 signals, 200 cycles after reset
   flat: PASS
   ir_top: PASS, worst static drop 14.52 mV (2.074% of 0.7 V) on VSS with the pins model, limit 2.4%
   PASS slvt_share             21 of 13728 cells SLVT, 0.2% (25% at most)
   PASS outline                core 125.658 x 188.190 um, height to width 1.50 (1.3 to 1.5), die 127.818 x 190.350 um
   PASS utilization            start 53.0% (53% +- 1), routed 55.5% of 23648 um2 (cells with a signal pin and macros)
   PASS reserved_m6            37777 M6 shapes of the partition, 0 of 992 reserved tracks reached
   PASS pin_sides              1467 signal pins, 0 off the west edge
   check_targets l2f_bank: PASS
   PASS slvt_share             103 of 51921 cells SLVT, 0.2% (25% at most)
   PASS channels               4 partition instances, channels: u_bank2-u_bank0 5.106 um, u_bank3-u_bank1 5.106 um (12 um at most)
   PASS bank_pin_edges         facing the spine: u_bank0 east, u_bank1 west, u_bank2 east, u_bank3 west
   PASS pin_sides              1649 north, 283 south; 0 on a wrong edge
   PASS port_clocks_slow       8739 registers, insertion delay 408.4 ps at the top's and 406.7 ps at the banks' (mean 407.3 ps), skew 31.5 ps, worst 18.0 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 230.0 ps at the top's and 234.2 ps at the banks' (mean 232.8 ps), skew 35.1 ps, worst 17.8 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   check_targets l2f_top: PASS
   PASS strip_clearance     103841 top M4 shapes, 788 bank wires in the pin strips of 4 instances, 0 closer than 40 nm

The flat run is recorded as flat-06 (``runs/flat-06.rst``). The port registers of both levels lie within 18.0 ps of
their mean at the slow corner (29.3 ps in signoff-03, 26.0 ps in signoff-04) and 17.8 ps at the fast one, and every
port group meets its budget at the slow corner, ``scan_out`` included. At the fast corner six inputs of ``u_bank2``
arrive up to 5.1 ps before their budget, which the ECO's own count did not see (``signoff/pending``).

Not run by ``make signoff``: the checks of the own scripts on bad inputs, and the full DRC deck on every window of
either layout. The checks on bad inputs were run one by one on this run's build after it ended, and each failed on
its bad input as it should (``make scan-sim-fails``: chain 3 of the reconnected bank netlist with 180 errors;
``xcheck-fails``: ``axil_wready`` unknown in 200 samples without the reset; ``flat-fails``, ``targets-fails``,
``ir-top-fails``, ``strip-clearance-fails``, ``signoff-status-fails``: exit 0 each, that is, the check under test
failed). ``make strip-clearance-fails`` also runs in CI.
