Design review
=============

The plan was reviewed by reading and arithmetic against ordinary traffic, limits, errors and mode changes, and the
area, pin, timing and power budgets. Each finding below was worked through a concrete case. A second reading of the
plan added cases C1 to C6. The table gives each failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Test names are the testbench runs of :doc:`verification`; run identifiers are those of
``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An unaligned memset starting in a far bank gives one stream three acknowledgements in one cycle. A counter
       that falls by one per cycle never returns to zero, and the fence hangs. Two streams' fences can also finish
       together on a port without ready.
     - moderate
     - Four acknowledgement lanes, one per bank; each stream's count falls by up to four per cycle; finished fences
       leave one per cycle, lowest stream first.
     - runs ``fills`` and ``fences``
   * - R2
     - A 64-line memset and a fence, with tag-pipeline writes letting the fill through once every 17 cycles: the
       count is zero for most cycles while the descriptor still expands, so the fence completes after ten lines.
     - serious
     - A fence completes only when no earlier descriptor of its stream is being expanded and its count is zero.
     - run ``contention``
   * - R3
     - Partial tag-pipeline writes to bank 0 every other cycle, the fill's head line for bank 0: a one-cycle
       priority that falls on the busy cycle is lost every time, and the fill waits out the whole run.
     - moderate
     - An aged fill line keeps priority until it is granted, and no tag-pipeline request is granted to its bank
       meanwhile.
     - run ``contention``
   * - R4
     - After a register reset every stream is disabled; a fence dropped like a fill never completes. With
       ``STREAMS`` = 6, a fence on stream 7 has no error bit.
     - serious
     - A fence is never dropped: on a disabled stream it queues and completes with error status; on an absent
       stream it completes at once with error status.
     - run ``fences``
   * - R5
     - Fill, fence T1, then a fill with length 0: a fence that reads the sticky bit at completion reports an error
       that came after it, and a software clear before T2 hides T2's error.
     - serious
     - A per-stream pending flag is copied into the next fence's queue entry at enqueue; the write-one-to-clear bit
       is separate.
     - run ``fences``
   * - R6
     - A write-one-to-clear held for two ``clk`` edges erases an error set at the second edge; a code held in the
       ``axil_clk`` domain misses a one-cycle ``clk`` event.
     - moderate
     - The clear reaches the ``clk`` domain as a one-cycle pulse; the flags, first code and tag live in the ``clk``
       domain.
     - run ``errors``
   * - R7
     - A single ready cannot depend on the command's stream within the 500 ps budgets, so one full queue holds the
       port while the other streams idle.
     - moderate
     - One registered ``cmd_ready`` bit per stream; the crossbar sends a command only with its stream's bit high.
     - run ``fences``
   * - R8
     - ``rst_n`` reaches a far bank two edges after the spine. A one-cycle pulse lets a stale acknowledgement or
       return through, so a count wraps and the next fence hangs or completes early.
     - moderate
     - ``rst_n`` low for at least 8 cycles; the top leaves reset only once every bank has.
     - run ``core_reset``
   * - R9
     - Eight macros are 11,236 um² and the cells about 1,400 to 2,200 um², so 53% gives about 135 x 190 um; a stack
       of four turned pairs is 190 um tall before any halo.
     - serious
     - Upright macros in two rows; outline computed from the first synthesis.
     - first synthesis and floorplan runs; floorplan check (utilization)
   * - R10
     - A turned macro's M4 pins under a full M4 obstruction have no access point, because M4 allows no wrong-way
       access and a via landing overhangs into the obstruction.
     - serious
     - Macros keep their own orientation or its mirror about the Y axis.
     - floorplan check (macro orientation); detailed route of the partition
   * - R11
     - Four pairs each pass about 560 signals, 2,240 in all, against about 2,100 usable horizontal tracks.
     - serious
     - AND-OR sector chain so one 256-bit result leaves; inner pairs fed over the first macro on M6, outer pairs
       through the band between the rows; the outline may grow towards 1.5 to 1.
     - the partition's first global route, recorded in runs/
   * - R12
     - One feed point per bump gives 2.2 to 2.6% drop at the top, over a 2.0% share.
     - moderate
     - Feed points spread across each bump pad; split 2.4% top, 0.6% partition.
     - sign-off ``ir`` at both levels
   * - R13
     - A read of line 5 for bank 1 and a fill write of line 9 for bank 0 in one cycle: one issue register with one
       line field gives one bank the wrong line.
     - moderate
     - The issue register holds the data and mask once and a request for each bank.
     - runs ``random`` and ``fills``
   * - R14
     - A 0.16 um M6 strap with its spacing needs 0.304 um, but only 0.128 um of free pitch lies between two reserved
       tracks.
     - minor
     - Minimum-width M6 supply wires in groups on the partition's own tracks.
     - floorplan check (reserved tracks); sign-off ``routing`` and ``ir``
   * - R15
     - About 1,600 north pins at a two-track pitch on M5 and M7 need about 88 um; the spine was 80 um.
     - minor
     - A spine of about 90 um.
     - floorplan check (pin sides); the top's global route
   * - C1
     - A fill whose row 100 leaves the array is accepted, a fence follows; the fence copies a clear pending flag,
       the fill is stopped later, and the fence reports success while the next fence reports the error.
     - serious
     - A per-stream stopped flag, set by a stop, is read into the fence's status when it completes and cleared
       then. A fence waits until every earlier fill has finished, so the flag covers exactly its fills.
     - run ``fences``
   * - C2
     - ``clk`` and ``axil_clk`` enter on separate pins; 40 ps of skew at one placement breaks hold on paths closed
       with 8 ps of uncertainty.
     - serious
     - 100 ps more setup and hold uncertainty on every path between the two clocks; the integration notes ask for
       at most 100 ps of skew at the pins.
     - sign-off ``timing`` of ``l2f_top`` (the constraint is read there)
   * - C3
     - The top's drop check could load the mesh with the spine's cells alone and ignore the banks' 112 mW of macros.
     - moderate
     - None needed in the design: at the top, each hardened bank draws the power of its own sign-off run, which
       includes 3.5 mW per macro.
     - sign-off ``ir`` of ``l2f_top``
   * - C4
     - A fence on stream 5 with ``STREAMS`` = 4 has no ready bit; a crossbar waiting for it blocks the port, and one
       that doesn't gets repeated completions.
     - serious
     - ``cmd_ready`` is 8 bits; bits from ``STREAMS`` up come from a registered single-entry slot for absent streams.
     - run ``fences``
   * - C5
     - After an invalidate, a one-byte fill merges into stale data and marks the whole sector valid.
     - serious
     - A write sets a sector's valid bit only if it was set or the write covers all 32 bytes of the sector.
     - runs ``fills`` and ``errors``
   * - C6
     - After a register reset, a fence on a disabled stream with no earlier drop: one rule gives error status,
       another gives success.
     - moderate
     - Fence status includes "stream disabled or absent at acceptance", stored in the queue entry.
     - runs ``fences`` and ``axil_reset``

Review of the revision B plan
-----------------------------

Revision B (round-robin fence completion, made as an ECO on each part's released top) was reviewed once by reading,
against ordinary traffic, limits and mode changes, and against the sign-off rules. The plan was changed as the table
says.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Stream 1's fence wins a cycle, and the turn then puts a later stream 2 fence ahead of an earlier stream 0
       fence, which the released completion-order check and the R1 sweep reject on correct revision B RTL.
     - serious
     - Revision B's bench replaces those two checks with the order that the patched model predicts; nothing else of
       the released bench is dropped.
     - runs ``fences`` and ``fence_rotation`` of revision B's bench; the released bench fails ``fences`` on revision
       B's RTL (run ``eco-b-01``)
   * - B2
     - A fence chosen 4 cycles after it is ready reaches ``cmp_valid`` 3 cycles later still, so a bound of
       ``STREAMS`` + 1 cycles counted at the port fails on correct RTL.
     - moderate
     - The bound is on the choice, within ``STREAMS`` + 1 cycles, so the word reaches the port at most ``STREAMS``
       cycles later than alone. The bench checks it where the traffic fixes the ready cycle, and the Murphi fence
       model checks it as an invariant.
     - bench bound check in every run of revision B, run ``fence_rotation``; ``make model-b`` and
       ``make model-b-fails`` (:doc:`models`)
   * - B3
     - A revision B configuration that includes its part's limits file is not the one that the lock names for it.
     - moderate
     - The locked files hold ``l2f_top_b.limits.toml`` and ``l2f_top_1100_b.limits.toml``, equal to their parts'
       limits, and each configuration includes the file of its own name.
     - sign-off ``lock`` of ``l2f_top_b`` and ``l2f_top_1100_b`` (run ``signoff-b-01``)
   * - B4
     - The ceilings on the ECO's cells and nets, taken from the synthesized change alone, are missed: the router
       reroutes neighbouring nets, and repair, scan and clock hook-up add cells that the change lacks.
     - moderate
     - The ceilings carry a stated allowance (:doc:`eco`), checked against a first trial ECO before they were
       committed.
     - run ``eco-b-01``; sign-off ``goals`` of both revision B configurations (run ``signoff-b-01``)
   * - B5
     - ``make signoff`` leaves the ECO out, so revision B is never signed off by the command that the requirements
       name.
     - serious
     - ``make signoff`` and ``make signoff-1100`` go on into their part's revision B; ``make signoff-b`` and
       ``make signoff-1100-b`` run revision B alone on an existing build.
     - the verdict lines of the release run (``runs/release-1.2.rst``)
