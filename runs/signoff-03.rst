signoff-03: one make signoff with the bank's clock root sized again
===================================================================

``make signoff`` ran as one command on commit cb374f4 and took 1 hour 40 minutes. It rebuilt the bank from its
clock tree onwards (bank-31) and the top on it from synthesis onwards (top-15), to GDS and their views, ran the
sign-off command on the bank and on the top with ``--record``, and then the own scripts. Each level's figures in
``runs/signoff.csv`` are this run's.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 0 see build/signoff-run/own.log

The bank
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  macros       7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  electrical   13 of 13 items passed, 87 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  corners      11 of 11 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  crossings    2 of 2 items passed, 149 s
   PASS  rtl          6 of 6 items passed, 265 s
   PASS  routing      6 of 6 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 572 s
   PASS  clocks       10 of 10 items passed, 572 s
   PASS  constrained  19 of 19 items passed, 572 s
   PASS  sdc          20 of 20 items passed, 575 s
   PASS  power        3 of 3 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  bench        13 of 13 items passed, 809 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  gatesim      20 of 20 items passed, 827 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (``runs/bank-31.rst``): setup +52.0 ps at the slow corner, hold +13.8 ps at the fast corner, clock skew
21.8 ps and port-register skew 14.0 ps, 55.45 mW, static drop 0.474% (VDD) and 0.439% (VSS), 13,728 placed cells;
mutants 29 of 30 (the survivor renames the line index consistently, ``doc/verification.rst``) and 20 of 20 in
control. The drc deck ran on 52 of the 260 windows; 20,039 markers lay in 9 rules that stock blocks break too.

The top
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  bench        14 of 14 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  grid         7 of 7 items passed, 487 s
   PASS  parasitics   3 of 3 items passed, 575 s
   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        36 of 36 items passed, 587 s
   PASS  corners      11 of 11 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  macros       7 of 7 items passed, 1182 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  gatesim      20 of 20 items passed, 1532 s
   OPEN  ir           0 of 2 items passed, 1834 s
           fail drop/VDD: 11.653 % (at most 2.4), 81.6 mV at u_bank1 (284.715, 294.053) [open: tool: ...]
           fail drop/VSS: 10.519 % (at most 2.4), 73.6 mV at u_bank2 (64.881, 96.048) [open: tool: ...]
   PASS  exceptions   3 of 3 items passed, 2530 s
   PASS  clocks       16 of 16 items passed, 2531 s
   PASS  constrained  19 of 19 items passed, 2532 s
   PASS  sdc          21 of 21 items passed, 2535 s
   PASS  mutants      2 of 2 items passed, 2771 s
   PASS  drc          3 of 3 items passed, 4307 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/top-15.rst``): setup +27.0 ps at the slow corner, hold +12.9 ps at the fast corner, 238.9 mW (221.8
mW of it in the four banks), 52,865 placed cells at the top and 4 x 13,728 in the banks (107,777), clock latency 428
ps, clock skew 33.9 ps, port skew 18.3 ps; mutants 30 of 30 and 20 of 20. The drc deck ran on 280 of the 1,400
windows; 332,012 markers lay in 15 rules that stock blocks break too. ``ir`` reads as in signoff-02, with each bank's
current drawn at one column (``signoff/pending``).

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
   PASS slvt_share             102 of 52865 cells SLVT, 0.2% (25% at most)
   PASS channels               4 partition instances, channels: u_bank2-u_bank0 5.106 um, u_bank3-u_bank1 5.106 um (12 um at most)
   PASS bank_pin_edges         facing the spine: u_bank0 east, u_bank1 west, u_bank2 east, u_bank3 west
   PASS pin_sides              1649 north, 283 south; 0 on a wrong edge
   PASS port_clocks_slow       8739 registers, insertion delay 421.8 ps at the top's and 405.3 ps at the banks' (mean 410.9 ps), skew 53.2 ps, worst 29.3 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 239.0 ps at the top's and 235.7 ps at the banks' (mean 236.9 ps), skew 32.1 ps, worst 16.6 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   check_targets l2f_top: PASS

The flat run is recorded as flat-04, with the budget table after the rebudget in ``doc/budgets.rst``. The port
registers now lie within 29.3 ps of their mean at the slow corner, 0.7 ps inside the target: the bank's registers
(405.3 ps on average) take their clock earlier than the top's registers that face them (421.8 ps), since the top
aligns each bank with ``clk``'s mean over all its registers rather than with those registers.

Not run by ``make signoff``: the checks of the own scripts on bad inputs (``make scan-sim-fails xcheck-fails
flat-fails targets-fails ir-top-fails signoff-status-fails``), which were run when each check was written, and the
full DRC deck on every window of either layout.
