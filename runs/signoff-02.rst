signoff-02: one make signoff on the rebudgeted bank
===================================================

``make signoff`` ran as one command from an empty build folder on commit f105ea1 and took 1 hour 40 minutes. It
built the bank against the rebudget (bank-30) and the top on it (top-14) to GDS and their views, ran the sign-off
command on the bank and on the top with ``--record``, and then the own scripts. Both layouts repeat the earlier
build of the same flow exactly (the bank's sign-off figures are those of bank-30, the top's ECO again inserted 3,831
hold buffers).

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The own scripts failed on one target, ``port_clocks_slow``, but the run wrote no status line for them: under the
recipe shell's ``-e`` the failing step stopped the line before its status was written, and the target then passed.
The target now writes every step's status whatever it returns and fails when a line is missing (commit be98c77,
``make signoff-status-fails``).

The bank
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  macros       7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 41 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 78 s
   PASS  electrical   13 of 13 items passed, 78 s
   PASS  corners      11 of 11 items passed, 78 s
   PASS  slack        36 of 36 items passed, 79 s
   PASS  crossings    2 of 2 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  routing      6 of 6 items passed, 211 s
   PASS  rtl          6 of 6 items passed, 494 s
   PASS  exceptions   3 of 3 items passed, 557 s
   PASS  clocks       10 of 10 items passed, 557 s
   PASS  constrained  19 of 19 items passed, 557 s
   PASS  sdc          20 of 20 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 823 s
   PASS  bench        13 of 13 items passed, 840 s
   PASS  power        3 of 3 items passed, 893 s
   PASS  gatesim      20 of 20 items passed, 986 s
   PASS  ir           2 of 2 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  mutants      2 of 2 items passed, 1033 s
   SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures (``runs/bank-30.rst``): setup +57.8 ps at the slow corner, hold +8.6 ps at the fast corner, 55.36 mW,
static drop 0.474% (VDD), 13,747 placed cells, clock skew 50.0 ps and port-register skew 30.1 ps. The drc deck ran
on 52 of the 260 windows; 20,054 markers lay in 9 rules that stock blocks break too.

The top
-------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    2 of 2 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  grid         7 of 7 items passed, 542 s
   PASS  parasitics   3 of 3 items passed, 673 s
   PASS  electrical   13 of 13 items passed, 674 s
   PASS  slack        36 of 36 items passed, 685 s
   PASS  corners      11 of 11 items passed, 689 s
   PASS  bench        14 of 14 items passed, 752 s
   PASS  macros       7 of 7 items passed, 752 s
   PASS  rtl          6 of 6 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 941 s
   PASS  lvs          7 of 7 items passed, 1118 s
   PASS  power        4 of 4 items passed, 1308 s
   OPEN  ir           0 of 2 items passed, 2221 s
           fail drop/VDD: 11.634 % (at most 2.4), 81.4 mV at u_bank1 (284.715, 294.053) [open: tool: ...]
           fail drop/VSS: 10.502 % (at most 2.4), 73.5 mV at u_bank2 (64.881, 96.048) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 2230 s
   PASS  gatesim      20 of 20 items passed, 2252 s
   PASS  exceptions   3 of 3 items passed, 2979 s
   PASS  clocks       16 of 16 items passed, 2982 s
   PASS  constrained  19 of 19 items passed, 2982 s
   PASS  sdc          21 of 21 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3154 s
   PASS  drc          3 of 3 items passed, 4272 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN l2f_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +32.8 ps at the slow corner (``cmd_data[5]`` into the fill unit's command clock gate), hold +13.3 ps
at the fast corner, 238.5 mW (221.4 mW of it in the four banks), 52,778 placed cells at the top and 4 x 13,747 in
the banks (107,766), clock latency 449 ps, clock skew 37.9 ps, port skew 21.5 ps. The drc deck ran on 280 of the
1,400 windows; 332,809 markers lay in 15 rules that stock blocks break too.

The ``ir`` check was run again with sign-off version 1.6d and reads as before, 11.634% on VDD and 10.502% on VSS, at
the points where a bank's current enters its pins in one column at the bank's centre; its description of how a
block is fed is unchanged, so the item stays open as a fault of the check (``signoff/pending``).

Own scripts
-----------

.. code-block:: text

   scan-sim: PASS
   l2f_bank: traced 8 chains, 2489 flops, longest 329; 2489 scan flops and 0 plain flops in l2f_bank itself
   l2f_top: traced 48 chains, 22313 flops, longest 474; 12357 scan flops and 0 plain flops in l2f_top itself
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.49 mV (2.071% of 0.7 V) on VSS with the pins model, limit 2.4%
   check_targets l2f_bank: PASS
   FAIL port_clocks_slow       8739 registers, insertion delay 445.8 ps at the top's and 445.8 ps at the banks' (mean 445.8 ps), skew 68.4 ps, worst 41.5 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 255.7 ps at the top's and 258.2 ps at the banks' (mean 257.3 ps), skew 36.1 ps, worst 19.1 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.54% (3%)
   check_targets l2f_top: FAIL (1)

The flat run is recorded as flat-03. The port registers' miss lies inside the bank: at the slow corner its gated
input registers (``input_data``, ``input_mask`` and the rest behind the input clock gate) take their clock at about
441 ps in the flat run, its output registers (``response_*``, ``acknowledge_*``) at about 482 ps. In the bank alone
the same split reads 205 ps against 243 ps: the clock tree's root buffer, a BUFx5, drives the four SRAM clock chains
that the stage after the tree hangs on its net, and takes 77 ps where the input clock gate beside it on the port's
net takes 42 ps. The top's registers facing the banks lie between, at 435 to 460 ps.

Not run by ``make signoff``: the checks of the own scripts on bad inputs (``make scan-sim-fails xcheck-fails
flat-fails targets-fails ir-top-fails signoff-status-fails``), which were run when each check was written, and the
full DRC deck on every window of either layout.
