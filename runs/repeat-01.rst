repeat-01: the same build in four folders
==========================================

A top built under another build folder had once taken another course after synthesis (README, until commit
ce2d85c), so the figures were said to hold only for builds in ``build/``. The question here was which stage first
differs between folders, and why.

Commit 1b8298e was built four times on one machine, each from an empty folder at the fixed 4 threads, two at a
time:

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout
     - Build folder
   * - A
     - ``/work/main``
     - ``build/``, a link to ``/var/cache/termoli-build``
   * - B
     - a second clone in ``/var/cache/termoli-src-b``
     - ``build/``, a link to ``/var/cache/termoli-build-b``
   * - C
     - the second clone
     - ``BUILD=/var/cache/termoli-build-c``, an absolute path
   * - D
     - the second clone
     - ``BUILD=bd``, a plain folder of another name

Each stage's output of B, C and D was compared byte for byte with A's (``cmp``): the bank's synthesized netlist and
its floorplan, placement, clock tree, routing and ECO DEFs, its timing views (slow, fast, typical), its abstracts
and its SPEF; the top's synthesized netlist, its floorplan, placement, clock tree, global and detailed routing and
ECO DEFs, the bank's chain and clock-latency files that the top reads, the top's final DEF and its SPEF. All were
identical. The GDS files differed only in the write time that each GDS record of a cell carries (412 bytes in the
bank's, 828 in the top's, all in the time fields of the library and structure headers); their shapes were not
compared otherwise.

No stage depends on the folder, so nothing was changed for it, and the earlier difference was not reproduced; the
build of that trial is gone, and its cause stays unknown. The sign-off's timing run on build A gave the figures of
signoff-05 exactly (bank setup +52.0 ps and hold +13.8 ps, top setup +78.1 ps and hold +11.1 ps), and the flat run
on it gave flat-06's table exactly.

Not checked: builds at another thread count, and builds on two machines side by side.
