Verification
============

The testbench ``l2f_tb`` drives one instance ``dut`` of ``l2f_top`` with its default ``STREAMS`` of 4 through
its ports alone and checks every output against a reference model written from :doc:`interface`. The model is
the package ``l2f_model_pkg`` in ``model/l2f_model.sv``. The bench is ``tb/l2f_tb.sv`` with the port assertions
of ``tb/l2f_port_rules.sv``, and ``tb/l2f_tb.f`` lists the files for the simulator. The bench reads nothing
inside ``dut``, overrides no parameter, writes no file and uses no foreign-language calls, so it runs unchanged
on the RTL and on netlists.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` has the period given by ``+period_ns`` (1.0 ns by default). ``axil_clk`` toggles at every rising edge of
``clk``, so it has twice the period and rises on every second rising edge of ``clk``. Edges are counted from the
first rising edge of ``clk``, and every time in this document and in the bench's messages is such an edge number.
Each run starts with both resets low for 12 cycles. A watchdog ends a run that passes its edge limit.

All inputs change at the falling edge of ``clk``, and all outputs are sampled at the rising edge. While no
request or command is presented, the request and descriptor fields take random values at each falling edge. A
quarter cycle later the bench checks that neither ``tp_req_ready`` nor ``cmd_ready`` has changed since that edge,
because both must come from registers only.

Drivers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Driver
   * - tag pipeline
     - Presents requests from a queue, holds each until it is transferred, and moves the request fields at random
       while no request is presented. Random gaps can be added.
   * - command
     - Acts as the crossbar. A command is presented only while ``cmd_ready`` of its stream is high and is held
       until it is transferred. Commands of one stream keep their order; a blocked stream does not hold the
       others back. A command can be planned for an exact edge.
   * - register
     - One write and one read at a time, with the address before the data, the data before the address or both
       together, and with delays on ``bready`` and ``rready``. A transaction is dropped when ``axil_rst_n``
       falls.

Monitors and checks
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - read data
     - Every sector that returns valid holds, in each byte, a value that some legal order of the requests allows.
       The sector-valid bit must be allowed in the same sense. Data of an invalid sector is not checked.
   * - read order and tag
     - Returns come in transfer order with the request's tag; a return with nothing outstanding fails.
   * - read latency
     - At least 6 edges from the transfer edge to the edge before the cycle with ``rr_valid``. A read is taken as
       uncontended when no fill has been active for 16 cycles and no partial write was transferred in the 4
       edges before it; such a read must take exactly 6.
   * - aging
     - Where a fill waits under reads of its bank in every cycle and no partial write is made, only an aged fill
       line can delay a read, and it takes the grant of the read behind it. The first delayed read must be
       transferred 16 edges or more after the fill's acceptance, and each later one 17 edges or more after the one
       before. Reads of the two banks that see neither a partial write nor a fill line, beside a line aging under
       partial writes to its own bank, must take exactly 6.
   * - completions
     - Each completion matches the oldest outstanding fence of its stream field in tag, stream and error status.
       The status is computed at acceptance from the stream's enable, its pending drops and the stops of the fills
       since the previous fence. A completion with no fence outstanding fails, so a repeated or stale one does too.
   * - completion order
     - A fence whose stream holds nothing else when it is accepted is ready once it reaches the head of its
       queue, and the queues are alike. Such a fence must therefore complete before any fence of a higher stream
       that is accepted after it.
   * - no early completion
     - When a fence completes, every sector that the fills before it wrote is read back at once (one sector per
       line when they wrote more than 64 lines). The model then expects the fill data.
   * - queue room
     - While fewer than four descriptors have been queued on a stream since its last completed fence, the queue
       has room, and its ready may not stay low for more than 5 cycles. A fence and the descriptors behind it are
       in the queue until the fence completes, so a fifth of them must not be accepted. The absent-stream slot may
       not take a command while it holds a fence, and its four ready bits must be equal.
   * - core reset
     - From the edge that samples ``rst_n`` low to the edge that samples it high, ``tp_req_ready``, ``cmd_ready``,
       ``rr_valid`` and ``cmp_valid`` are low. ``tp_req_ready`` rises within 6 edges after release. Reads, fences,
       queued fills and sector-valid bits from before the reset are forgotten by the model. A register read that
       samples after the eighth edge of a core reset may show no error from before it. The power-up reset is
       judged only from its fourth edge, because registers start at random values in netlist runs.
   * - register port
     - Readies and response valids are low in register reset (from the second edge of the power-up reset);
       responses are OKAY; ``bvalid`` and ``rvalid`` hold until taken, with ``rdata`` stable; each read value is
       checked against the register model.
   * - outputs known
     - Outputs that the reset defines, and the data of a valid read, hold no unknown bits after the first reset.

The assertions in ``tb/l2f_port_rules.sv`` repeat the reset, ready-sharing, response and holding rules as concurrent
properties, and also hold the bench's own drivers to the valid/ready rules.

Reference model
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Content
   * - ``l2f_descriptor``
     - Field decode, and builders of fills, fences and other opcodes.
   * - ``expand_fill``
     - Rows in y-then-z order, lines in ascending order within a row, byte masks for ragged edges, the pattern
       restarting at value byte 0 on every row, and the footprint check before each row, computed without
       wrapping.
   * - ``l2f_memory``
     - For each byte and each sector-valid bit of a line, the writers whose value a read can still return.
   * - ``l2f_model``
     - Acceptance checks in the order of the specification, per-stream pending and stopped flags, fence queues,
       the absent-stream slot, error events, clears and the register map.

Tolerant checks
~~~~~~~~~~~~~~~

The specification leaves the interleaving of fill lines and tag-pipeline requests free within the scheduling
rules, and the bench cannot see when a fill line is granted. Each byte and each sector-valid bit therefore keeps a
list of writers: full or partial writes, invalidates, fill lines, and the values that earlier reads returned. A
read may return the value of any writer that can have taken effect before the read's grant and that no writer
known to be later and already in effect has overwritten. Known order comes from these facts:

* tag-pipeline requests take effect in transfer order, and a request is granted no later than the edge that
  transfers the next one;
* a fill line can take effect no earlier than the edge after its command's acceptance, and lines of one stream
  take effect in the order the generator produces them;
* every line of a fill has taken effect once a later fence of its stream completes, for any request transferred
  after the completion's cycle;
* a read that returned a line's old value, where no later writer can explain it, was granted before that fill line;
* a read that returned a value that only one fill line holds was granted after that line.

So a byte written by a fill still in flight may read as the value before or after each such write, and once the
fence completes only the final value is accepted. A row that repeats the previous row of the same fill on the same
line adds no writer.

The error bits and ``FIRST_ERROR`` are checked in the same way. A drop occurs at the acceptance edge and a stop at
some edge before the next fence of its stream completes, which is also the latest edge at which the error must be
visible. A clear takes effect between the transfer of its address and data and its response. A core reset is taken
as a clear that lands between the edge that samples ``rst_n`` low and the eighth edge, because a reset of the
shortest width must leave the error registers clear. Reads that sample before the fourth edge after the release also
accept the values from before the reset. A register read samples some edge between the transfer of its address and
the first edge with ``rvalid``. A bit may read as one when an error can be set by then and no clear is sure to have
followed it, and as zero when every error sure to be set by then can have been cleared. The first-error record may
hold any error that no earlier, uncleared error precedes. Commands are not sent while ``STREAM_ENABLE`` changes,
from the write's first transfer to 4 cycles after its response, nor around a register reset, because the exact edge
at which a new enable applies is not specified.

Runs
----

Each run is one set of plusargs; ``+period_ns`` is added last. Random runs take ``+seed=N``. A run prints a
``SUMMARY`` line per section, ends with ``BENCH PASS`` when nothing failed, and prints ``BENCH FAIL`` with the
edge and the reason at the first mismatch, followed by ``$error``. ``+keep_going`` reports every mismatch and
fails at the end, ``+verbose`` lists every accepted command and completion, and ``+trace_line=L +trace_byte=B``
lists every writer and read of line L with the value of byte B.

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - Plusargs
     - Content
     - Findings and cases
     - Edges
   * - ``+test=workload``
     - Uncontended reads to every bank, one at a time and back to back; the two memsets of the fill-rate figure;
       then 12,000 cycles of mixed tag-pipeline traffic (about 70% busy, a third writes) and fills, 2D and 3D
       fills and fences on four streams over 256 lines. This is the power workload.
     - none
     - 16,500
   * - ``+test=random +seed=N``
     - A region of 24 lines at a random place, written whole first; random reads, full and partial writes,
       invalidates and reserved requests at 65% and then 95% load on the same lines as random memsets, 2D and 3D
       fills and fences on streams 0 to 3, with stream 3 disabled. One command in twelve is in error: every code,
       absent streams, footprint stops. Register reads and clears run beside it.
     - R13
     - 12,600
   * - ``+test=fills``
     - Memsets for every value length, offsets across a line, lengths of one byte to several lines; 2D fills with
       gaps, overlapping rows and a stride of zero; 3D fills with overlapping planes; footprint stops at a later
       row, at the first row, at a later plane and where a 17-bit wrap would land inside the array; the largest X
       count; fill writes to one bank under back-to-back reads of another; a one-byte fill into an invalidated
       line.
     - R1, R13, C5
     - 15,900
   * - ``+test=fences``
     - Fences on idle streams while another stream expands 1,024 lines; fences on a disabled stream and on every
       absent stream; a stream of absent fences, fills and unknown opcodes; the R5 sequence with a clear between
       the fences; the C1 fill stopped at row 100 with its fence in the next cycle, then a stop behind a fence;
       disabling a stream with work queued; stream 0's queue full for about 1,000 cycles while streams 1 to 3
       take 48 fences; the completion-port sweep. Then a 24-line fill in bank 0, first on stream 0 and then on
       stream 1, held back by reads of bank 0 in every cycle, while the other three streams take a fence each in
       consecutive cycles every 16 cycles, 20 times, held to the completion order.
     - R1, R4, R5, R7, C1, C4, C6
     - 18,300
   * - ``+test=errors``
     - Register access with every strobe pattern and order, unmapped and unaligned addresses, ``CONFIG``; every
       error code and the precedence of the acceptance checks; ``FIRST_ERROR`` and its clear with and without the
       strobe of byte 3; errors on both ``clk`` phases; the clear sweep; the sector-valid rule, invalidates, the
       reserved opcode and the empty mask on the tag pipeline.
     - R6, C5
     - 8,900
   * - ``+test=core_reset``
     - Four rounds of ``rst_n`` low for exactly 8 cycles at different edges in mid-traffic, with fills on four
       streams in flight; a read and a command wait at the ports in the first cycle after release. The command is
       presented there with its ready still low, which the crossbar would not do, to show that a waiting request is
       taken once the ready rises. After each round all 96 lines read back invalid, the registers read as the
       model says, and the streams work again. Then, with errors recorded, ``rst_n`` is held low for 12 cycles
       and on while ``FIRST_ERROR`` and ``ERROR_STATUS`` are read, and every sector of all 1,024 lines reads
       back invalid after it, sector 0 twice. Last, twice over: a fill of the whole array and its fence, invalidates
       of every line whose index within its bank is even (then odd), and a read of every sector.
     - R8
     - 22,100
   * - ``+test=axil_reset``
     - Two rounds of ``axil_rst_n`` low for 3 ``axil_clk`` cycles with fills queued and tag-pipeline traffic
       running, and a write whose data never arrives; a read of ``STREAM_ENABLE`` presented in the first cycle
       after release. Queued fills complete, the error bits keep their value, then fills drop and fences report
       error until the streams are enabled again.
     - C6
     - 1,800
   * - ``+test=contention``
     - The R2 sequence three times; R3 with partial writes holding bank 0 while fills of 32 to 64 lines start
       there; reads behind partial writes and fills on the same lines. The aging threshold: two six-line fills
       in bank 0 under reads of bank 0 in every cycle. The aged-line sweep: for each bank, a one-line fill there
       under partial writes to the same bank on every other cycle, with a read of the next bank between every two
       writes and, after the 21st such read, one read of the bank before, the fill accepted at 15 offsets.
     - R2, R3
     - 11,500

The sign-off list holds ten runs: ``workload``, ``random`` with seeds 1, 2 and 3, ``fills``, ``fences``,
``errors``, ``core_reset``, ``axil_reset`` and ``contention``. Together they take 11 to 14 seconds in Verilator.

Review findings and cases
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Id
     - Run and section
     - What is shown
   * - R1
     - ``fills``, ``fences``
     - An unaligned memset starting at an offset in far bank 2 (a partial, a full and a near full line in three
       cycles) on two streams with fences right behind, six times; each fence must complete within 300 cycles. The
       completion-port sweep: stream 0 has a 16-line memset and a fence, and a fence of stream 2 (or of the
       absent slot, with an absent command behind it) is accepted 1 to 40 cycles after it. Stream 0's completion
       must come at the same edge for every offset, which holds only if the lower stream leaves first whenever both
       are ready. The run prints how many offsets made the two fences meet.
   * - R2
     - ``contention``
     - A 64-line memset and its fence while tag-pipeline writes to other lines are presented in every cycle, so the
       fill advances only as its lines age; every line is read back as soon as the fence completes.
   * - R3
     - ``contention``
     - Partial writes to bank 0 presented in every cycle while a memset of 32, 48 and 64 lines starts in bank 0; the
       fence must complete within 24 cycles per line and 64 more.
   * - R4
     - ``fences``
     - A fence on a disabled stream and fences on streams 4 to 7 complete once each with error status.
   * - R5
     - ``fences``
     - Fill, fence T1, a fill of length 0, a software clear of the error bit and of ``FIRST_ERROR``, fence T2: T1
       reports success and T2 an error.
   * - R6
     - ``errors``
     - Drops accepted at odd and even edges, and on two streams in consecutive cycles, each read back with code and
       tag. The clear sweep plans the bad command from 24 cycles before to 16 cycles after the clear's transfer, for
       ``ERROR_STATUS`` and for ``FIRST_ERROR``: once an error at one offset survives the clear, every later offset
       must survive too, so an error set in the cycle of the clear pulse stays set. The run prints the first offset
       that survives.
   * - R7
     - ``fences``
     - Stream 0 holds a 1,024-line memset, a fence and more descriptors behind it; the 48 fences of streams 1 to 3
       must complete before stream 0's first fence, and ``cmd_ready[0]`` must be seen low for at least 100 cycles.
   * - R8
     - ``core_reset``
     - ``rst_n`` low for exactly 8 cycles in mid-traffic; the waiting read must be transferred within 5 edges of
       release and the waiting command within 9, and no return or completion from before the reset may appear.
   * - R13
     - ``fills``, ``random``
     - A fill writing one line per row in one bank while reads of the next bank are presented in every cycle, for
       four pairs of banks; the read data is exact.
   * - C1
     - ``fences``
     - A fill whose row 100 leaves the array, with its fence accepted in the next cycle: the fence reports an error,
       the following fence success. A stop behind a fence must not reach that fence.
   * - C2
     - none
     - The skew between the clock pins is a constraint, not a function; the bench has no clock skew.
   * - C3
     - none
     - The banks' power at the top is a sign-off item.
   * - C4
     - ``fences``
     - Fences, fills and unknown opcodes on streams 4 to 7: each fence completes once, the others are dropped with
       error 6, the slot takes nothing while it holds a fence, and the four ready bits stay equal.
   * - C5
     - ``fills``, ``errors``
     - A one-byte fill or write into an invalidated line leaves its sector invalid; a write covering a whole sector
       makes it valid; a partial write into a valid sector keeps it valid with merged data.
   * - C6
     - ``fences``, ``axil_reset``
     - A fence on a stream disabled by software or by the register reset, with no drop before it, reports error.

Figures
-------

``FIGURE fill_lines_per_kcycle`` comes from two contiguous memsets on stream 0 from address 0, of 256 and of 1,024
lines, each with X one byte short of whole lines so that both end in the same partial line. Each is timed from the
edge that accepts the memset to the edge at which its fence's completion is seen, with the tag pipeline idle. The
figure is 768,000 divided by the difference of the two times, rounded. A contiguous fill is specified at one line
per cycle, so the run fails below 1,000.

``FIGURE row_fill_lines_per_kcycle`` comes from two 2D fills on stream 0 from address 0 with X = 128 and a Y
stride of 128, so that each row is one whole line and the rows lie in consecutive lines, of 32 and of 416 rows.
They are timed as the memsets above, and the figure is 384,000 divided by the difference of the two times, rounded.
The goal is 1,000, one line per cycle across rows.

``FIGURE read_latency_cycles`` is the largest latency among the uncontended reads of the workload run: 16 reads
with 10 idle cycles between them, 32 back-to-back reads over all banks, and the reads that check the lines written
before them. The latency is counted from the edge that transfers the read, which loads the top's input register,
to the edge that loads its sector into the top's output register, that is, the edge before the cycle with
``rr_valid`` high. The specification requires exactly 6.

Line generator
--------------

``tests/cases/line_gen_rate.sv`` drives ``l2f_line_gen`` alone and checks each line's address, mask, partial
flag, stream and data bytes against a list built from the row formula of :doc:`interface` (Fill expansion). From a
descriptor's first line to its last, a line must be written in every cycle in which ``line_space`` is high, across
rows and planes. Its cases are rows of one, two and half a line, ragged and overlapping rows, planes of one row, a
footprint stop at the first, a later and a plane's row, memsets, value lengths of 3, 7 and 12, and a 3D fill; each
runs with ``line_space`` held high and again with it drawn at random (low in about a quarter of the cycles), 29
cases in all. ``make line-gen-rate`` runs it. ``make line-gen-rate-fails`` shows it failing when one line is taken
out of its list, and when ``line_space`` is withheld from the generator in every fifth cycle while the bench still
counts it, where a case under random ``line_space`` fails on its gaps alone. On the line generator of release 1.2
it fails 23 of its 29 cases, with one cycle without a line at each change of row or plane.

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 26 and 14 of them. The bank's draw is taken in ``dut.u_bank0`` and judged by the same runs through the top.
The first draw left the survivors below, each of which now fails a section of the bench, except bank mutant 9. In
the bank's control draw, two mutants that change only the macros' enables while idle are set aside by the rule and
redrawn.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Mutant
     - Change
     - Seen at the ports
     - Shown by
   * - top 1
     - In bank 2, the match of line index 64 in one sector's invalidate term inverted
     - An invalidate of any other line of bank 2 clears sector 1 of line 258, and its own does not
     - ``core_reset``, array section, odd indices invalidated
   * - top 7
     - Output of the scheduler's aged-bank register, bit 3, inverted
     - From its second cycle of age, a line for bank 0 also closes bank 3, so a read of bank 3 takes 7 edges
     - ``contention``, aged-line sweep at offset 11
   * - top 13
     - Reset value of bit 3 of the first-error record's tag inverted
     - ``FIRST_ERROR`` reads ``0x00000800`` while ``rst_n`` is low
     - ``core_reset``, register reads in the held reset
   * - top 21
     - In bank 2, the sector-valid bit of line index 74, sector 2, stuck at 1
     - Sector 2 of line 298 reads valid after reset
     - ``core_reset``, sweep of the whole array
   * - top 26
     - In bank 3, the invalidate term of one sector of one line stuck at 0
     - Sector 2 of line 263 stays valid after its invalidate
     - ``core_reset``, array section, odd indices invalidated
   * - top 92
     - The busy flag of stream 2 counts the second fill-buffer entry of every stream
     - A fence of idle stream 2 waits while another stream's line sits in the buffer, so a fence of stream 3
       accepted one cycle later leaves first
     - ``fences``, completion order
   * - top 99
     - Bit 2 of the wait counter's increment stuck at 1
     - A fill line ages after 8 waits, and the reads it delays come 9 cycles apart instead of 17
     - ``contention``, aging threshold
   * - bank 9
     - Output of the input register's line index, bit 5, inverted
     - None (see below)
     - none
   * - bank 15
     - Sector-valid bit of line index 238, sector 0, stuck at 1 in its set term
     - Sector 0 of line 952 reads valid after reset
     - ``core_reset``, sweep of the whole array
   * - bank 17
     - Sector-valid bit of line index 119, sector 2, stuck at 1 in its set term
     - Sector 2 of line 476 reads valid after reset
     - ``core_reset``, sweep of the whole array
   * - bank 25
     - Sector-set term of sector 0 stuck at 1 for one line
     - Any access to line 780 makes its sector 0 valid, which its second read shows
     - ``core_reset``, sweep of the whole array

Bank mutant 9 cannot be seen at the ports. The line index register addresses both the eight macros and the
sector-valid bits, so inverting one bit of its output renames the bank's lines consistently: every write,
invalidate and read of a line reaches the same renamed line. Every sector-valid bit starts invalid after reset and
the data of an invalid sector is undefined, so no input sequence tells the two designs apart. The proof cuts the
macros out and so sees their address pins change, and the rule that sets aside an address bit inverted at every
access does not apply, because the same register also selects the sector-valid bits.

Each new check was seen to fail on the mutant that it was written for, and every run passes on the design with no
mutant. On copies of the RTL changed by hand, the aged-line sweep also failed with each of the four aged-bank bits
inverted, and the completion-order section with the busy flag of stream 0, 1 or 2 counting either buffer entry of
the other streams. In the table a line index counts within its bank, and a line is a line address at the ports.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, first draw
     - Control logic, first draw
     - All modules, now
     - Control logic, now
   * - ``l2f_top``
     - 25 of 30
     - 18 of 20
     - 30 of 30
     - 20 of 20
   * - ``l2f_bank``
     - 26 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20

Coverage
--------

The sign-off's coverage check counts the lines and branches of the RTL that the ten runs reach, with every
instance of a module taken as one. Both levels reach all of them, so no exclusion is needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``l2f_top``
     - 588 of 588 (100%)
     - 253 of 253 (100%)
   * - ``l2f_bank``
     - 42 of 42 (100%)
     - 12 of 12 (100%)

The figures come from ``signoff run signoff/l2f_top.toml --only lock,design,bench,coverage`` and the same for
``signoff/l2f_bank.toml``, run on the bench as described here. CI runs coverage and mutants together with the bench
for each level.

Running
-------

From the project's root::

    verilator --binary --timing -Wno-fatal -j 4 --top l2f_tb -Mdir build/tb/obj -f tb/l2f_tb.f
    build/tb/obj/Vl2f_tb +test=random +seed=2 +period_ns=1.0

The project's four-state simulator runs the same file list with the same plusargs (see ``tools/``).

Limits
------

* The bench never sees a grant, so a fill line that lands later than the scheduling rules allow, but before its
  fence completes, passes. Only starvation past the R3 bound and early completion are caught.
* A byte whose fill write is still in flight accepts both values, and the same holds for a tag-pipeline write
  that meets a fill line of unknown grant time. In the random runs about 70% of the reads allow more than one
  value in some byte; exact values are checked after each fence and in the final read of every line.
* The exact edge at which an error bit or the first-error record is set is not checked, only the window that the
  specification gives. The rule that a stop wins over an acceptance error in the same cycle is not shown.
* A clear pulse that lasted two cycles would only move the point where errors start to survive, which the clear
  sweep prints but does not judge.
* The reservation of the write bus for an aged line is not measured. The aging threshold is measured by the
  spacing of the delayed reads, but the first delayed read only against the fill's acceptance, which in this design
  comes 14 cycles before its first line is offered. A first line alone that aged up to 14 cycles early would pass.
* The aged-line sweep meets the aging cycle at one offset of its 15 (offset 11 in this design), so a change of more
  than 7 cycles in the path from the command port to the scheduler would move that point out of the sweep.
* The completion-order section cannot show a fence of stream 3 held back by another stream's lines, because no
  higher stream follows it. The absent-stream slot is not used there, because its fences are ready at acceptance
  and so are not alike.
* Commands are held back while the stream enables change, so a command that meets an enable change is not tried.
* ``scan_en`` and ``test_mode`` stay 0 and ``scan_out`` is not checked, because the netlists stitch it.
* ``STREAMS`` is only tried at its default of 4.
* The bank partition ``l2f_bank`` is tested here only through the top.

Revision B
----------

Revision B serves fences that are ready in the same cycle in turn over streams 0 to 3 and then the absent-stream
slot, starting after the entry that completed last (stream 0 after a core reset), as :doc:`interface` gives it for
that revision in "Fences and the completion port". A ready fence therefore leaves within 4 cycles (``STREAMS``) of
the edge at which it would leave alone. The committed bench and model stay as they are. Revision B's model and bench
are the patches ``eco/model_fence_round_robin.patch`` and ``eco/tb_fence_round_robin.patch``, applied beside the
RTL patch ``eco/rtl_fence_round_robin.patch`` in a copy of the tree.

The patched model keeps the turn, updates it at every completion and sets it to stream 0 at a core reset. Where the
traffic fixes the cycle in which a fence becomes ready, the model records the edge at which the fence would complete
alone. That is the acceptance edge plus 5 for a fence in the absent-stream slot and for one that enters an empty
queue with no fill of its stream pending, and the edge after the previous fence's completion for a fence queued
behind fences only. Such fences belong to the model's fence queues, so a core reset forgets them with the queues.
Three checks then apply to them:

* a fence may not complete before its edge;
* a fence that completes while another such fence is ready must come before it in turn, and some fence must
  complete at every edge at which one of them is ready;
* a fence that has not completed 4 cycles after its edge fails at once (the bound).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check of the released bench
     - In revision B's bench
   * - R1 completion-port sweep
     - Replaced. The sweep of stream 0 against stream 2 and of stream 1 against the absent slot now predicts stream
       0's (or 1's) completion from the turn: at the offset where both fences are ready in the same cycle it
       leaves one cycle late exactly when the other entry comes first in turn. Each sweep runs twice, once as
       released, where the other entry comes first, and once after a lone fence of the other entry, which puts
       stream 0 or 1 first. Each of the four sweeps must meet once.
   * - completion order of idle-stream fences
     - Replaced. The same traffic runs, every one of its fences must have a known ready edge, and the model's turn
       and bound checks judge them.
   * - every other check
     - Kept unchanged.

``+test=fence_rotation`` is added. It first checks the two delays of 5 edges with nothing else ready and a run of
six fences on one stream. Then a four-line fill holds stream 0's queue until it is full, after which 120 fences of
stream 0 and 20 each of streams 1 to 3 and of the absent streams are queued, so that stream 0 offers a ready fence
in every cycle while the other entries hold ready fences. The test prints, per entry, the longest wait past the
ready edge and fails if stream 0 had no ready fence in some cycle. The same flood is then cut by a core reset and
run again. Last, a fence of stream 1 leaves the turn at stream 2 before each of 13 core resets, and a stream 2 fill
and fence meet a stream 1 fence after it: stream 1 must leave first. The test reports every miss and fails at the
end, so a run shows each fence's wait.

The runs below are those of 2026-12-23, built in Verilator 5.046 from a copy of the tree with the three patches
(revision B) or with the model and bench patches alone (revision A)::

    patch -p1 < eco/rtl_fence_round_robin.patch
    patch -p1 < eco/model_fence_round_robin.patch
    patch -p1 < eco/tb_fence_round_robin.patch
    verilator --binary --timing -Wno-fatal -j 4 --top l2f_tb -Mdir build/tb/obj -f tb/l2f_tb.f
    build/tb/obj/Vl2f_tb +test=fence_rotation +period_ns=1.0

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 16 36

   * - Plusargs, revision B RTL
     - Result
     - Edges
     - Fences held to the bound
     - Longest wait past the ready edge
   * - ``+test=workload``
     - pass
     - 16,543
     - 32
     - 0
   * - ``+test=random +seed=1``
     - pass
     - 12,739
     - 131
     - 1
   * - ``+test=random +seed=2``
     - pass
     - 12,567
     - 128
     - 1
   * - ``+test=random +seed=3``
     - pass
     - 12,565
     - 122
     - 0
   * - ``+test=fills``
     - pass
     - 15,912
     - 6
     - 0
   * - ``+test=fences``
     - pass
     - 31,214
     - 440
     - 1
   * - ``+test=errors``
     - pass
     - 8,897
     - 111
     - 1
   * - ``+test=core_reset``
     - pass
     - 22,137
     - 24
     - 0
   * - ``+test=axil_reset``
     - pass
     - 1,827
     - 14
     - 0
   * - ``+test=contention``
     - pass
     - 11,472
     - 0
     - none tracked
   * - ``+test=fence_rotation``
     - pass
     - 2,954
     - 364
     - 4 (stream 0), 1 (streams 1 to 3), 0 (absent slot)

In the ``fences`` run each R1 sweep met at one offset, with stream 2 and the absent slot first in the released
order and stream 0 and stream 1 first after the lead fence. The ``fences`` run is now 31,214 edges against its limit
of 40,000. The project's four-state simulator also ran ``+test=fence_rotation`` on revision B with a pass.

On revision A's RTL the patched bench's ``+test=fence_rotation`` fails, which is the expected outcome. Stream 0 is
served whenever it is ready, so stream 3 and the absent slot wait until its fences run out:

.. code-block:: text

    BENCH FAIL rotation: stream 0 offers a ready fence in every cycle: edge 171: stream 3 fence tag 34, ready from 167, waits at 171, past the bound 4
    stream 3: 20 fences, longest wait past the ready edge 100 cycles
    absent-stream slot: 20 fences, longest wait past the ready edge 166 cycles
    fences held to the turn bound 364, longest wait 166 cycles, 11 over the bound of 4
    BENCH FAIL 27 failures

Of the 27 failures, 11 are the bound, 14 are completions out of turn and 2 say that stream 0 did not offer a ready
fence in every cycle. Revision A serves stream 0 faster than the command port refills its queue, so stream 0 had
no ready fence in 43 cycles of the first flood and 13 of the second, and stream 1 took those cycles. The core-reset
sweep passes on revision A, where stream 1 comes first in any case.

The released bench on revision B's RTL fails in ``+test=fences`` at its first R1 sweep (edge 10,833), where stream
0's fence took 41 cycles at offset 34 against 40 elsewhere, and with ``+keep_going`` also in the second sweep, which
shows that the replaced check depends on the completion order.

On a copy of revision B's RTL whose turn is not reset, ``+test=fence_rotation`` fails in its last section (edge
1,768), where stream 2's fence leaves before stream 1's, and passes its other sections.

Not checked: a fence behind a fill gets no ready edge, so only its order relative to tracked fences is
checked, and ``+test=contention`` tracks none. The delay of 5 edges is the one that the interface specification
gives for a fence with no other fence ready. The four-state simulator ran only ``+test=fence_rotation``.

These runs were made before the second RTL patch (``eco/rtl_queue_pop_select.patch``, the queue's pop as a final
select, whose function is the same) was added. The sign-off runs of revision B (``runs/signoff-b-01.rst``) run this
bench, its coverage and its mutants on the final revision B RTL with both patches.
