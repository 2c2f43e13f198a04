signoff-b-01: sign-off of revision B on both parts
==================================================

Revision B of each part was built by the ECO stages of ``flow/l2f_top/eco_b.mk`` on that part's released top in
the working build folder, at commit 107b97f's scripts and settings, and signed off with ``signoff run`` and
``--record`` (signoff 1.6d). The own scripts then ran on revision B's build with ``REV=b``.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN l2f_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN l2f_top_1100_b (not signed off): 28 passed; open: ir, slack; not applicable: antenna, rebuilt, faults, record

``l2f_top_b`` passes every check but ``ir``, whose fault is the released top's (``l2f_top_b:ir``): the check draws
each bank's current at one node and reads 11.653% on VDD (81.6 mV at ``u_bank1``). The own analysis ``make ir-top
REV=b`` reads 2.074% on VSS, the worse rail, against 2.4%. ``l2f_top_1100_b`` is open on the same ``ir`` fault
(12.773% on VDD; the own analysis reads 2.273% on VSS) and on setup at SS, which misses by 13.3 ps on three ends
from ``cmd_data[4]`` to the queues' ready registers (``l2f_top_1100_b:slack``, ``runs/eco-b-1100.rst``); everything
else passes, ``frozen``, ``equiv``, ``rtl``, hold, ``drc``, ``lvs``, coverage, mutants and the ECO's goals among it.

A first run of the grade's revision B found the released bank's sign-off run on another GDS than the one in the
build folder, whose final stage had been written again after that run (the GDS holds its write time): its power
then left the banks out, and its ``ir`` passed for that reason alone. The bank's sign-off was run again on the GDS
as it stands (``l2f_bank_1100``: PASS, ``record`` 16 of 16) before the run recorded here. Each revision B
configuration names its bank's run under ``[[macro]] report``, since the sign-off otherwise looks for a run of the
bank under revision B's own name.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure (``frozen``)
     - 1,000 MHz
     - ceiling
     - 1,100 MHz
     - ceiling
   * - cells added
     - 427
     - 814
     - 566
     - 830
   * - cells removed (all named under ``except``)
     - 163
     - 163
     - 190
     - 190
   * - start cells resized
     - 0
     - 0
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     - 1,069
     - 1,520
     - 1,253
     - 1,536

Timing before (the released top, release 1.1's sign-off) and after (revision B, this run), at SS 0.63 V 100 C with
5% OCV for setup and at FF for hold:

.. list-table::
   :header-rows: 1

   * - Part
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - 1,000 MHz
     - +27.3 ps
     - +32.2 ps
     - +13.2 ps
     - +13.2 ps
   * - 1,100 MHz
     - +22.4 ps
     - -13.3 ps
     - +13.8 ps
     - +13.8 ps

The 1,000 MHz part's worst setup path is the released one, ``cmd_data[6]`` to the fill command gate, 4.9 ps better
than on the released top. The change removed released logic on the command port's nets, which may have lightened
them; this was not traced. The grade's miss is
described in ``runs/eco-b-1100.rst``. The pictures of the change's area are ``doc/images/l2f_top_b_change.png`` and
``doc/images/l2f_top_1100_b_change.png``.

Own scripts on revision B
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - 1,000 MHz
     - 1,100 MHz
   * - ``scan-sim``
     - PASS: 48 top chains, 22,316 flops; chain 23 now 477 flops and inverting (474, not inverting, before)
     - PASS: 48 top chains, 22,316 flops; chain 23 now 477 flops and inverting (474, not inverting, before)
   * - ``xcheck``
     - PASS (RTL and synthesized netlist)
     - PASS
   * - ``flat``
     - PASS: setup +30.7 ps SS, hold +13.2 ps FF, every bank port within its budget
     - FAIL: setup -15.4 ps SS on the three ends that the sign-off finds, hold +13.8 ps FF, every bank port within its budget
   * - ``ir-top``
     - PASS: 2.074% on VSS
     - PASS: 2.273% on VSS
   * - ``targets``
     - PASS: SLVT 0.3% at the top, port registers 17.3 ps (SS) and 14.9 ps (FF) from their mean, drop 2.55% for both
       levels
     - PASS: SLVT 1.3% at the top, port registers 17.7 ps (SS) and 12.7 ps (FF) from their mean, drop 2.79% for both
       levels
   * - ``strip-clearance``
     - PASS
     - PASS
   * - ``handoff-sdc-check`` (the top's two files)
     - not finished in the working build: stopped to leave the machine to the release run, which runs it (``runs/release-1.2.rst``)
     - the same

The mutant runs drew three mutants in the new completion choice of ``l2f_fence`` and one in the queue's select on
the grade, and the bench caught each: ``!found`` inverted in the choice (by ``axil_reset``), ``found`` stuck at 1
as the turn's enable (by ``fences`` at 1,000 MHz, ``random`` seed 3 on the grade), ``head_fence[0]`` stuck at 0, and
``count_popped[1]`` stuck at 1 in the queue's final select (grade, by ``axil_reset``). Coverage of revision B's RTL
is 100% of lines (601) and branches (264).

In chain 6 (1,000 MHz) and chain 18 (1,100 MHz) the repair put an inverter pair on a scan path, which adds two
inversions and leaves the chains' polarity as it was.

Not run on revision B in the working build: the ``-fails`` targets of the own scripts, and the hand-off constraints'
check to its end. The bank's own scripts
were not run again; revision B's bank is the released one.
