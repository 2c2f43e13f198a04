Protocol models
===============

Two Murphi models check the fence protocol and the bank's read-modify-write pipeline against the rules of the
interface specification. They were written before the RTL of the scheduler, the fence logic and the bank was
final, and are checked with rumur. Both are cycle models. One firing of the main rule is one ``clk`` cycle, every
variable is a register, and the next state is computed from the state at the start of the cycle. What the
environment does in a cycle (a command, a tag-pipeline request, a stall of the fill line) is a parameter of that
rule. Reference state, which exists only for the checks, is declared apart from the design state. A field that
means nothing in the present state, such as an empty queue entry or an idle pipeline stage, is undefined, so that
equal designs give equal states. A read of such a field stops the check with an error.

Fence model
-----------

``model/fence.m`` contains the fill engine's side of the fence protocol:

* two streams, each with a descriptor queue, an enable bit, a pending flag, a stopped flag and an outstanding count;
* the absent-stream slot, which takes fences on a stream number at or above ``STREAMS``;
* one line generator, which takes the head fill of any stream, checks each row as it starts it, and offers one
  line write per cycle to the scheduler;
* two banks of one line each, which write a granted line after a latency and raise an acknowledgement on their own
  lane at the write edge;
* the fence rule, and the completion port, which takes one fence per cycle, lowest stream first and the
  absent-stream slot last.

A stream's count rises in the cycle in which the scheduler grants one of its lines, and falls by the number of
acknowledgements for that stream on the two lanes in that cycle. A fence at the head of its queue completes when
the generator is not expanding a descriptor of its stream and the count is zero. Its status is the pending flag
copied into its entry at enqueue, or the stream disabled at acceptance (also stored in the entry), or the stopped
flag at completion, which the completion clears.

.. list-table:: Size of the fence model
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Model
     - Design
   * - Streams
     - 2 and the absent-stream slot; 3 in ``make model-streams``
     - ``STREAMS`` (2 to 6) and the slot
   * - Banks and lines
     - 2 banks, one line each
     - 4 banks, 256 lines each
   * - Queue depth
     - 2
     - 4
   * - Commands per stream
     - 3 (2 in the liveness run), where a register write that toggles the enable counts as one
     - unbounded
   * - Fences on the absent stream
     - unbounded
     - unbounded
   * - Fills
     - one line (line 0), two lines (lines 0 and 1), two lines from line 1 that stop after one line because the
       second row leaves the array, and a fill dropped at acceptance
     - any number of rows and lines
   * - Cycles from grant to write
     - bank 0 one, bank 1 two, a partial write one more
     - near banks fewer than far banks, a partial write one more
   * - Stalls of the fill line
     - any number, in any cycle
     - at most 17 edges without a grant (bank model)

Both stream enables start in either state. The liveness property runs on the same model with two commands per
stream, because rumur's liveness proof is far slower than its search.

.. list-table:: Checks of the fence model
   :header-rows: 1
   :widths: 55 15 30

   * - Property
     - Kind
     - Form
   * - A fence completes only when no line of a fill that came before it on its stream is waiting in the generator
       or in a bank, and no such fill is still queued.
     - ownership, data
     - assertion at completion
   * - Fences of one stream complete in the order accepted.
     - order
     - assertion at completion
   * - A fence's error status equals the reference: a command of its stream was dropped at acceptance, or a fill of
       its stream was stopped, after the previous fence and before this one, or the stream was disabled when the
       fence was accepted.
     - data
     - assertion at completion
   * - A fence that is ready and not taken by the completion port is passed by a lower source.
     - order
     - assertion
   * - Each outstanding count equals the lines of its stream in the bank stages and on the acknowledgement lanes.
     - data
     - invariant
   * - Every accepted fence is in its queue or in the slot until it completes.
     - deadlock
     - invariant
   * - While any work is pending, some step can move (a generator that is busy, a line or acknowledgement in
       flight, a fill at a queue head, a fence at a head with a zero count, a full slot).
     - deadlock
     - invariant
   * - From every reachable state, a state with no fence waiting can be reached.
     - liveness
     - rumur liveness
   * - An acknowledgement never arrives for a stream with nothing outstanding, a line write never meets an occupied
       bank stage, no command is accepted while its ``cmd_ready`` is low, and no completion is made for a fence that
       was not accepted.
     - unexpected message
     - assertions

The reference for the error status does not use the pending and stopped flags. Every command carries the number
of unretired fences of its stream that are ahead of it. A drop or a stop marks that number for its stream, the
fence with that number reports the mark, and a retiring fence shifts the numbers and marks of its stream down by
one.

The fence model leaves out the register file, the error bits and the first-error record, tags and fill data,
fills of more than two lines or rows, a fill whose first row already leaves the array, and resets, which the
testbench covers (Design review, R8). The generator may take any stream whose head is a fill when it is idle,
which covers the round-robin order of the design and every other order. ``STREAMS`` is a constant of the model:
the rule's choice is written for any number of streams, and the runs below use two and three.

These points had to be decided while the model was written:

#. The count rises in the grant cycle, not when the generator forms the line, and falls in the cycle after the
   bank's write edge, when the acknowledgement reaches the counter. A line is then counted from its grant until
   it is written, which is what the fence needs.
#. A descriptor leaves its queue when the generator takes it. The count alone is zero between two lines of one
   fill, so the fence rule needs the term on expansion (Design review, R2).
#. The row check takes the cycle in which the row would start, and the stop sets the stopped flag at the end of
   that cycle. The generator is busy with the stream in that cycle, so no fence of the stream can complete before
   the stop is recorded.
#. A stop and a clear of the stopped flag at one edge would keep the flag set. The fence rule makes the two
   exclusive, because a completion needs the generator idle on that stream.
#. Stalls of the fill line are unbounded here. The bank model bounds them, and a bound only removes behaviour.

Bank model
----------

``model/bank_rmw.m`` contains the bank scheduler and the bank pipeline, cycle by cycle:

* the tag-pipeline request register, the fill line register with its age counter, and one busy bit per bank;
* for each bank, the input register (held for a partial write's second cycle), the macro output register, the read
  stage between the macro read and the response, the line's data and its sector-valid bits;
* a reference memory and reference sector-valid bits, which take every request at its grant, in grant order.

The grant cycle is the cycle that ends with edge B, which loads the bank's input register. The issue register, the
spine stages and the top's input register are left out, because they add the same delay to every request of a
bank and change no order within it. The scheduler sees one tag-pipeline request and one fill line. The tag
pipeline goes first, unless the fill line has been offered without a grant at ``AGE`` edges. An aged line keeps
priority until it is granted, no tag-pipeline request is granted to its bank, and no tag-pipeline write is granted
at all. A partial write sets its bank's busy bit in its grant cycle, which keeps every grant off the bank in the
next cycle.

.. list-table:: Size of the bank model
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Model
     - Design
   * - Banks
     - 2, bank 0 with data, bank 1 with timing only
     - 4, each with data
   * - Lines per bank
     - 1
     - 256
   * - Sectors per line
     - 2, each one byte lane and a coverage of none, part or whole
     - 4 of 32 bytes
   * - Write masks
     - the full mask, sector 0 whole with sector 1 untouched, and sector 0 in part with sector 1 whole
     - any of 128 bits
   * - Write data
     - one bit for the whole write, fill lines always 1
     - 1,024 bits
   * - ``AGE``
     - 2
     - 16
   * - Requests
     - one tag-pipeline request and one fill line per cycle, unbounded
     - the same

A coverage of part writes the modelled lane but not the whole sector, which is enough to separate the data path
(a masked byte takes the new value) from the sector-valid rule (only a whole sector sets its bit). Bank 1 takes
reads and full and partial writes without data, so it competes for the write bus, the busy bits and the read
return port.

.. list-table:: Checks of the bank model
   :header-rows: 1
   :widths: 55 15 30

   * - Property
     - Kind
     - Form
   * - A read returns the data of the reference memory at its grant.
     - data
     - assertion at the response
   * - A read returns the sector-valid bit of the reference at its grant, computed with the rule that a write sets
       a sector's bit only if the bit was set or the mask covers the whole sector, and an invalidate clears all.
     - data
     - assertion at the response
   * - A bank with an empty input register holds the reference data and sector-valid bits.
     - data
     - invariant
   * - No grant reaches a bank whose input register still holds a request.
     - ownership
     - assertion at grant
   * - A bank takes at most one grant, and the write bus at most one line write, per cycle.
     - ownership
     - assertions
   * - Requests for one line take effect in grant order.
     - order
     - assertion at each effect
   * - At most one read returns per cycle.
     - order
     - assertion
   * - A fill line is granted after at most ``AGE`` + 1 edges at which it was offered without a grant.
     - liveness bound
     - assertion

The bank model leaves out the read tags, the acknowledgements (they are in the fence model), data and invalidates
in bank 1, the other 255 lines, resets and scan.

These points had to be decided while the model was written:

#. The response takes the sector-valid bit at B+2. Every earlier request has updated the bits by B, and a request
   granted at B+1 updates them at B+2 at the earliest, so a bit taken at B+1 or at B+2 meets the rule.
#. An invalidate uses no write bus and holds its bank for one cycle, like a read.
#. The bound on the fill line is ``AGE`` + 1 and it is reached: a tag-pipeline read and then a partial write to the
   line's bank take the first two cycles, and the busy cycle after the partial write takes the third. With
   ``AGE`` = 16 a fill line waits at most 17 edges without a grant.
#. An aged line whose bank is free is granted in that cycle, so without the block on its bank a tag-pipeline read
   of the same bank would be granted beside it. The block is needed even though the line already has priority.

Running the models
------------------

``model/model.mk`` holds the targets ``model`` and ``model-broken``, which run from the top of the repository
(``make -f model/model.mk model``). ``model`` writes the verifiers into ``build/model/``, compiles them with
``gcc -std=c11 -O2 -mcx16`` and runs them with 4 threads and a limit of 300 seconds each. It fails when rumur or
gcc is missing, when a verifier fails or runs out of time, and when a log has no "No error found" line.
``model-broken`` runs ``model`` first, then makes each broken copy of the next section in ``build/model/broken/``,
and fails unless every copy is changed by its edit and fails with its own message. The targets ``model-b`` and
``model-b-fails`` run the fence model of revision B, which is described at the end of this chapter, and
``model-streams`` runs both models with three streams.

.. list-table:: Runs of ``make model``, 4 threads
   :header-rows: 1
   :widths: 20 32 14 14 10 10

   * - Run
     - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``fence``
     - fence model, 3 commands per stream, without the liveness property
     - 1,341,120
     - 11,118,908
     - 54 to 66 s
     - no error
   * - ``fence_live``
     - fence model, 2 commands per stream, with the liveness property
     - 64,504
     - 417,590
     - 6 to 9 s
     - no error
   * - ``bank_rmw``
     - bank model
     - 579,800
     - 12,987,862
     - 23 to 26 s
     - no error

In wall time ``model`` took 1 min 42 s and 2 min 2 s in two runs, and ``model-broken`` 4 min 28 s and 5 min 26 s
with ``model`` included. The sizes above are the result of these cuts, each made after a run that did not finish
in time:

.. list-table:: Runs that set the size
   :header-rows: 1
   :widths: 50 50

   * - Model
     - Result
   * - fence model without a command budget, with absolute fence numbers and six kinds of fill
     - stopped after 31 minutes at 70.7 million states
   * - fence model, 3 commands per stream, with the liveness property
     - search ended at about 1.9 million states in 73 s, run stopped at 120 s with 1.8 million liveness
       constraints left, proved at about 2,000 per second
   * - bank model with data in both banks, four byte lanes, a written-byte reference and arrivals as rules of
       their own
     - 84.7 million states at 5 minutes, unfinished
   * - the same with arrivals in the cycle rule and without the written-byte reference
     - 27.7 million states at 5 minutes, unfinished
   * - bank model with data in both banks and one lane per sector
     - 14.4 million states at 5 minutes, unfinished

Counterexamples and testbench cases
-----------------------------------

The rules as specified gave no counterexample to the checks above. Each broken copy below changes one rule, and two
of them also remove the invariants that would fail first. The steps are cycles from reset in a run with
``MODEL_BROKEN_THREADS=1``, which searches breadth first and so gives a shortest trace. That run took 13 min. With
4 threads a trace can be a few cycles longer. Each row gives the case that the top-level testbench should contain,
written for the design's sizes. ``fence_far_ack_lost`` changes the liveness run, every other fence copy the run
with 3 commands per stream.

.. list-table:: Broken copies of the fence model
   :header-rows: 1
   :widths: 14 20 12 27 27

   * - Copy
     - Change
     - Failed check
     - Trace
     - Testbench case
   * - ``fence_no_count``
     - fence rule without the zero count
     - ownership, 4 cycles
     - A one-line fill on stream 1 is granted as a partial write in the cycle its fence is accepted, and the fence
       completes while the line waits in bank 0.
     - A one-line partial fill followed at once by a fence, then a read of the line in the cycle after the
       completion returns the fill data.
   * - ``fence_no_expansion``
     - fence rule without the term on expansion (Design review, R2)
     - ownership, 3 cycles
     - A one-line fill is taken by the generator in the cycle its fence is accepted, and the fence completes with a
       zero count before the line is granted.
     - A 64-line memset whose lines are held off by tag-pipeline writes, with a fence behind it, and every line
       read after the completion.
   * - ``fence_one_ack``
     - count falls by at most one per cycle (Design review, R1)
     - data, 8 cycles
     - A two-line fill sends its second line to bank 1 as a partial write, a second fill sends a full line to bank
       0 two cycles later, and both acknowledgements arrive in one cycle. The count stays at one with nothing in
       flight.
     - An unaligned memset starting in a far bank, so that one stream gets three acknowledgements in one cycle,
       then a fence that must complete.
   * - ``fence_one_ack_stuck``
     - the same, without the count invariant
     - deadlock, 8 cycles
     - The same trace ends in a state with work pending and no step that can move.
     - covered by the case above
   * - ``fence_far_ack_lost``
     - acknowledgements of bank 1 not counted, without the two invariants above
     - liveness, 4 cycles
     - A two-line fill and a fence on stream 1 reach a state from which no completion can follow.
     - Fills of every bank with a fence after each, every fence completing.
   * - ``fence_pending_late``
     - status reads the pending flag at completion, not the copy in the entry
     - data, 3 cycles
     - A fill with length 0 and then a fence: the enqueue clears the flag and the fence reports no error.
     - A fill with length 0, a fence and a second fill with length 0: the fence reports an error, and a second
       fence reports the second drop only.
   * - ``fence_stopped_kept``
     - stopped flag not cleared at completion
     - data, 8 cycles
     - A fill that leaves the array after one line, then two fences: the second fence also reports an error.
     - A fill whose second row leaves the array, then two fences: only the first reports an error.
   * - ``fence_disabled_ignored``
     - status without the disabled bit of the entry
     - data, 2 cycles
     - A fence on a disabled stream with nothing before it completes without error.
     - A fence on a disabled stream with no command before it completes with error status.
   * - ``fence_dropped``
     - a fence on a disabled stream is dropped like a fill (Design review, R4)
     - deadlock, 1 cycle
     - The fence is accepted and is neither queued nor completed.
     - After a reset of ``axil_clk`` alone, a fence on every stream completes with error status.

.. list-table:: Broken copies of the bank model
   :header-rows: 1
   :widths: 14 20 12 27 27

   * - Copy
     - Change
     - Failed check
     - Trace
     - Testbench case
   * - ``bank_no_busy``
     - a partial tag-pipeline write sets no busy bit
     - ownership, 3 cycles
     - A partial tag-pipeline write to bank 0 is granted, and the fill line for bank 0 is granted in the next cycle
       while the bank still holds the write.
     - A partial tag-pipeline write followed in the next cycle by a fill line for the same bank: the fill line is
       granted two cycles after the write at the earliest, and the line holds both writes in grant order.
   * - ``bank_no_age``
     - no aged priority
     - liveness bound, 5 cycles
     - Tag-pipeline reads of bank 0 every cycle hold off a fill line for bank 0.
     - Tag-pipeline reads of one bank in every cycle while a fill line waits for that bank: the line is granted
       within 17 cycles.
   * - ``bank_one_cycle_priority``
     - aged priority lasts one cycle (Design review, R3)
     - liveness bound, 5 cycles
     - A read and a partial write to bank 0 take the first two cycles, the aged line meets the busy cycle, loses
       its priority and waits behind the next read.
     - Partial tag-pipeline writes to one bank every other cycle, timed so the line ages in a busy cycle, with an
       assertion that the fill line is granted within 17 cycles.
   * - ``bank_no_block``
     - an aged line does not close its bank to the tag pipeline
     - ownership, 4 cycles
     - The aged fill line and a tag-pipeline read of the same bank are granted in one cycle.
     - An aged fill line and a tag-pipeline read of the same bank: only the fill line is granted in that cycle.
   * - ``bank_bus_shared``
     - tag-pipeline writes granted while a line is aged
     - ownership, 4 cycles
     - The aged fill line for bank 0 and a tag-pipeline write to bank 1 are granted in one cycle.
     - An aged fill line and a tag-pipeline write to another bank: the write waits until the fill line is granted.
   * - ``bank_valid_any_byte``
     - a write sets the bit of every sector it touches
     - data, 4 cycles
     - A fill line that covers part of sector 0 and all of sector 1 makes sector 0 valid.
     - A write that covers sector 1 and part of sector 0 of an invalid line: a read of sector 0 returns invalid and
       a read of sector 1 valid.
   * - ``bank_merge_by_sector``
     - a partially covered sector keeps its old bytes
     - data, 4 cycles
     - The same fill line leaves the masked byte of sector 0 at its old value.
     - A partial write into part of a sector, then a read of the sector: masked bytes are new, the others old.
   * - ``bank_sector_select``
     - a read takes the other sector from the macros
     - data, 6 cycles
     - A fill of sector 0 and then a read of sector 0 return the data of sector 1.
     - A write of one sector, then a read of each sector of the line.

Completion order in revision A
------------------------------

Revision A of the specification lets fences that are ready in the same cycle leave lowest stream first, with the
absent-stream slot last. A fence that becomes ready while a lower stream has a ready fence in every cycle waits for
as long as that lasts. The check that a finished fence waits at most one turn of the other sources (``STREAMS``
cycles) fails on the rules as specified, in the copy ``fence_port_wait`` of ``model-broken``, which adds only that
invariant. In the 8-cycle trace, a fence on stream 1 becomes ready as three fences on stream 0 arrive one per cycle,
and it waits three cycles. With a fence on a lower stream in every cycle the wait has no bound, so "every fence
eventually completes" holds only while the command port does not carry such a run. An earlier version of the model
with a rotating order among the ready sources passed the same check with 3 commands per stream.

The testbench should contain a fence on stream 1 that becomes ready while stream 0 receives a fence in every cycle
for 20 cycles, and the same with a fence in the absent-stream slot. It should report the wait of the stream-1 and
slot completions, which is a miss of the bound for as long as the fixed order stands.

Revision B fence model
----------------------

In revision B the completion port takes fences that are ready in the same cycle one per cycle, in turn over
stream 0 to ``STREAMS`` - 1 and then the absent-stream slot, after which stream 0 follows again (interface
specification, section "Fences and the completion port"). The first source in turn is the one after the source
that completed last, and stream 0 after reset. A ready fence is then chosen within ``STREAMS`` + 1 cycles, whatever
the other sources do.

``eco/murphi_fence_round_robin.patch`` changes the fence model to this rule. The committed ``model/fence.m`` stays
the model of revision A, and the patch is applied to a copy. It adds the turn register, which holds the source
that comes first and is set to stream 0 at reset, as in the RTL. The port scans the ready sources from the turn,
and a completion moves the turn to the source after the winner (from the slot back to stream 0). Everything else
is the model of revision A, with the same sizes and checks, except for the changed and added checks below.

.. list-table:: Checks changed or added in revision B
   :header-rows: 1
   :widths: 55 15 30

   * - Property
     - Kind
     - Form
   * - A fence that is ready and not taken by the completion port is passed by a source ahead of it in the turn.
     - order
     - assertion
   * - The wait of every source is at most ``STREAMS`` cycles.
     - liveness bound
     - invariant
   * - Some source waits exactly ``STREAMS`` cycles.
     - liveness bound
     - rumur cover

The wait of a source (``waited``) counts the cycles in which its fence or the slot is ready and is not chosen. It
returns to zero in a cycle in which the source is chosen or has nothing ready, and saturates at ``STREAMS`` + 1. A
ready fence stays ready until it is chosen, because its stream's count cannot rise while its head is a fence. The
cover property shows that the bound is reached. Rumur reports an error when a cover property is never met, so the
run fails on a model in which no fence waits a whole turn.

``make model-b`` copies ``model/fence.m`` into ``build/model_b/model/`` (under the build folder ``BUILD``) and
applies the patch there with ``patch -p1`` and no fuzz, so a patch that no longer fits the model stops the run.
It then checks the copy as ``model`` checks revision A, without the liveness property and 3 commands per stream
(``fence_b``), and with it and 2 commands per stream (``fence_b_live``). ``make model-b-fails`` runs ``model-b``
and then the copy ``fence_b_fixed_order``, which deletes the line that moves the turn. The turn then stays at
stream 0, which is the fixed order of revision A. The target fails unless that copy fails on the bound on the wait.

.. list-table:: Runs of ``make model-b model-b-fails`` on 23 December 2026, 4 threads
   :header-rows: 1
   :widths: 20 32 14 14 10 10

   * - Run
     - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``fence_b``
     - revision B, 3 commands per stream, without the liveness property
     - 1,947,883
     - 15,668,176
     - 67 to 73 s
     - no error, cover met 527 times
   * - ``fence_b_live``
     - revision B, 2 commands per stream, with the liveness property
     - 84,793
     - 526,180
     - 6 to 8 s
     - no error, cover met 13 times
   * - ``fence_b_fixed_order``
     - revision B with the turn held at stream 0
     - 255,791 to 352,424
     - 1,153,955 to 1,809,521
     - 4 to 7 s
     - bound on the wait fails after 9 cycles

The search of the failing copy stops at the first error, so its figures vary from run to run with 4 threads. In wall
time ``model-b-fails`` took 1 min 37 s to 1 min 41 s in three runs, ``model-b`` included. With
``MODEL_BROKEN_THREADS=1`` the fixed order fails after 8 cycles, a shortest trace, with 1,060,749 states and
7,295,631 rules fired in 112 to 118 s, and ``model-b-fails`` took 3 min 30 s. The trace is like that of
``fence_port_wait`` in revision A. A one-line fill on stream 1 is granted, a fence follows it, and the count of
stream 1 returns to zero at the end of cycle 5. Fences on stream 0 are accepted in cycles 5, 6 and 7, and each
completes in the cycle after it was accepted, ahead of the fence on stream 1, which waits 3 cycles.

Three and four streams
^^^^^^^^^^^^^^^^^^^^^^

``make -j 3 model-streams`` checks both models with three streams and 2 commands per stream, each copy written
from the model with ``STREAMS`` and ``BUDGET`` set by ``sed``, with a limit of 90 minutes a run. With three streams
the turn of revision B has four places.

.. list-table:: Runs of ``make -j 3 model-streams`` on 24 December 2026, 4 threads a run
   :header-rows: 1
   :widths: 20 32 14 14 10 10

   * - Run
     - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``fence_s3``
     - revision A, 3 streams, 2 commands per stream, without the liveness property
     - 5,272,588
     - 50,812,880
     - 394 s
     - no error
   * - ``fence_b_s3``
     - revision B, 3 streams, 2 commands per stream, without the liveness property
     - 7,851,376
     - 72,130,495
     - 534 s
     - no error, cover met 91 times
   * - ``fence_b_s3_live``
     - revision B, 3 streams, 2 commands per stream, with the liveness property
     - 7,851,376
     - 72,130,495
     - 1,429 s
     - no error, cover met 91 times

The target took 25 min 28 s, ``model-b`` included. ``make model-streams-fails`` shows revision B's copy with three
streams failing with the turn held at stream 0 (the bound on the wait fails after 10 cycles, 1 min 43 s with
``model-b``), and the writing of a copy failing on a model that does not have the committed two streams. Larger sizes were tried on the same copies outside the target,
and did not finish; they are not a pass:

.. list-table:: Runs of revision B's model that did not finish, 24 December 2026
   :header-rows: 1
   :widths: 40 60

   * - Model
     - Result
   * - 3 streams, 3 commands per stream, without the liveness property (``make model-b-s3-b3``), 6 threads
     - stopped by the limit after 90 minutes at 161.8 million states, with 31 million in one thread's queue and
       no error found by then
   * - 4 streams, 2 commands per stream, without the liveness property, 4 threads
     - stopped after 46 minutes at 51.6 million states, with 13.5 million in one thread's queue
   * - 4 streams, 1 command per stream, without the liveness property, 4 threads
     - searched in 28 s (348,359 states) without an error, but the cover was not met, which rumur reports as an
       error: with one command per stream no fence waits behind a fill of its own stream, so fences become ready
       no faster than they are accepted, one a cycle, and the port, which takes one a cycle, never holds enough of
       them at once

The model of revision B leaves out what the model of revision A leaves out. With three streams the turn has four
places, so the design's sizes from ``STREAMS`` = 4 to 6 (a turn of up to seven places in a 3-bit register) are not
checked.
The model's port is written as a scan from the turn and not as the two passes of the RTL, so the model shows the
rule and not that the RTL implements it. Resets are left out as in revision A, so the reset of the turn to stream 0
is seen only in the start state. The broken copies of ``model-broken`` were not run on the revision B model.
