signoff-01: one make signoff over both levels
==============================================

``make signoff`` ran as one command on commit e1ff996 and took 2 hours 1 minute. It found the bank's build
(bank-29) and the top's up to routing (top-12) current, ran the top's ECO and final stages (top-13) and wrote both
levels' views, then ran the sign-off command on the bank with ``--record``, on the top with ``--record``, and the own
scripts. Each level's figures were written to ``runs/signoff.csv`` as its first record.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 0 see build/signoff-run/own.log

The bank
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  macros       7 of 7 items passed, 53 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  corners      11 of 11 items passed, 104 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 153 s
   PASS  routing      6 of 6 items passed, 434 s
   PASS  rtl          6 of 6 items passed, 652 s
   PASS  crossings    2 of 2 items passed, 699 s
   PASS  exceptions   3 of 3 items passed, 745 s
   PASS  clocks       10 of 10 items passed, 746 s
   PASS  constrained  19 of 19 items passed, 746 s
   PASS  sdc          20 of 20 items passed, 751 s
   PASS  coverage     3 of 3 items passed, 763 s
   PASS  power        3 of 3 items passed, 816 s
   PASS  bench        13 of 13 items passed, 900 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  gatesim      20 of 20 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1127 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's drc ran on 52 of its 260 windows, which the sign-off draws at random, and 20,079 markers lay in rules
that stock blocks break too. The one surviving mutant renames the bank's line index consistently and cannot be seen
at the ports (``doc/verification.rst``).

The top
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  grid         7 of 7 items passed, 482 s
   PASS  crossings    2 of 2 items passed, 729 s
   PASS  coverage     3 of 3 items passed, 794 s
   PASS  parasitics   3 of 3 items passed, 933 s
   PASS  electrical   13 of 13 items passed, 935 s
   PASS  slack        36 of 36 items passed, 948 s
   PASS  corners      11 of 11 items passed, 948 s
   PASS  macros       7 of 7 items passed, 971 s
   PASS  bench        14 of 14 items passed, 1057 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  power        4 of 4 items passed, 1394 s
   PASS  lvs          7 of 7 items passed, 1402 s
   PASS  gatesim      20 of 20 items passed, 1709 s
   OPEN  ir           0 of 2 items passed, 2496 s
   PASS  routing      6 of 6 items passed, 2829 s
   PASS  mutants      2 of 2 items passed, 3474 s
   PASS  exceptions   3 of 3 items passed, 3884 s
   PASS  clocks       16 of 16 items passed, 3886 s
   PASS  constrained  19 of 19 items passed, 3893 s
   PASS  sdc          21 of 21 items passed, 3898 s
   PASS  drc          3 of 3 items passed, 5698 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +32.9 ps at the slow corner, hold +13.1 ps at the fast corner, 238.3 mW (of which 221.0 mW in the
four banks), 53,113 placed cells at the top and 4 x 13,348 in the banks (106,505), clock latency 433 ps, clock skew
41.5 ps, port skew 15.6 ps. The top's drc ran on 280 of its 1,400 windows, and 332,797 markers lay in 15 rules that
stock blocks break too; the V6 spacing markers of top-10 are gone. ``ir`` stays open as a fault of the check (see
``signoff/pending``): it read 11.613% on VDD and 10.483% on VSS with each bank's current drawn from one column at the
bank's centre.

Own scripts
-----------

.. code-block:: text

   scan-sim: PASS
   l2f_bank: traced 8 chains, 2489 flops, longest 329; 2489 scan flops and 0 plain flops in l2f_bank itself
   l2f_top: traced 48 chains, 22313 flops, longest 474; 12357 scan flops and 0 plain flops in l2f_top itself
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.47 mV (2.067% of 0.7 V) on VSS with the pins model, limit 2.4%
   check_targets l2f_bank: PASS
   PASS port_clocks_slow       8739 registers, insertion delay 428.0 ps at the top's and 416.7 ps at the banks' (mean 420.5 ps), skew 46.7 ps, worst 25.3 ps from the mean (30 at most)
   PASS ir_split               partition 0.48% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   check_targets l2f_top: PASS

The flat run is recorded as flat-02. Not run by ``make signoff``: the checks of the own scripts on bad inputs
(``make scan-sim-fails xcheck-fails flat-fails targets-fails ir-top-fails``), which were run when each check was
written, and the full DRC deck on every window of either layout.
