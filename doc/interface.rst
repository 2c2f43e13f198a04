Interface specification
=======================

Termoli-L2F is the fill and memset unit of one GPU L2 slice together with the slice's data banks. It takes
count-and-stride fill descriptors on a 256-bit command port, expands them into 128-byte line writes, and
interleaves those with the slice's own line reads, writes and invalidates from the tag pipeline over four banks
of 256 lines each. This document specifies what is seen at the ports and registers of the top level
``l2f_top`` and of the bank partition ``l2f_bank``. It is written so that a testbench and a reference model can
be built from it alone. Where an order is left free, it says so.

All times are in cycles of the core clock ``clk`` unless stated otherwise. An edge is a rising edge of ``clk``.
A transfer on a valid/ready port happens at an edge at which both are sampled high.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``STREAMS``
     - 4
     - 2 to 6
     - number of fill streams, each with its own descriptor queue and error bit

The stream field of a descriptor is 3 bits wide. A stream number at or above ``STREAMS`` is an absent stream.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous
   * - ``axil_clk``
     - in
     - 1
     -
     - register clock, 500 MHz, rising edges on every second rising edge of ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - register file reset, active low, synchronous
   * - ``tp_req_valid``
     - in
     - 1
     - ``clk``
     - tag-pipeline request valid
   * - ``tp_req_ready``
     - out
     - 1
     - ``clk``
     - tag-pipeline request ready
   * - ``tp_req_op``
     - in
     - 2
     - ``clk``
     - 0 read, 1 write, 2 invalidate, 3 reserved
   * - ``tp_req_line``
     - in
     - 10
     - ``clk``
     - line address (byte address bits 16 to 7)
   * - ``tp_req_sector``
     - in
     - 2
     - ``clk``
     - sector of a read
   * - ``tp_req_tag``
     - in
     - 8
     - ``clk``
     - tag returned with a read
   * - ``tp_req_data``
     - in
     - 1024
     - ``clk``
     - write data, byte *i* in bits 8\ *i*\ +7 to 8\ *i*
   * - ``tp_req_mask``
     - in
     - 128
     - ``clk``
     - write byte mask, bit *i* enables byte *i*
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command valid
   * - ``cmd_ready``
     - out
     - 8
     - ``clk``
     - ready of each stream-field value, from registers
   * - ``cmd_data``
     - in
     - 256
     - ``clk``
     - descriptor
   * - ``rr_valid``
     - out
     - 1
     - ``clk``
     - read return valid, one cycle, no ready
   * - ``rr_tag``
     - out
     - 8
     - ``clk``
     - tag of the read
   * - ``rr_data``
     - out
     - 256
     - ``clk``
     - the sector, byte 0 of the sector in bits 7 to 0
   * - ``rr_sector_valid``
     - out
     - 1
     - ``clk``
     - valid bit of the sector
   * - ``cmp_valid``
     - out
     - 1
     - ``clk``
     - fence completion valid, one cycle, no ready
   * - ``cmp_data``
     - out
     - 16
     - ``clk``
     - completion word
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
     - in, out, in
     -
     - ``axil_clk``
     - AXI4-Lite write address channel
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axil_clk``
     - AXI4-Lite write data channel
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
     - out, in, out
     -
     - ``axil_clk``
     - AXI4-Lite write response channel
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
     - in, out, in
     -
     - ``axil_clk``
     - AXI4-Lite read address channel
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``axil_clk``
     - AXI4-Lite read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode; forces the clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     -
     - scan chains; chain *c* below 32 runs through top ``clk`` registers, then bank *c*/8's chain *c* mod 8,
       then more top ``clk`` registers; chains 32 to 46 run through top ``clk`` registers only and chain 47
       through the ``axil_clk`` registers

The AXI4-Lite protection signals are not implemented. ``axil_bresp`` and ``axil_rresp`` are always OKAY (0).

Command descriptor
------------------

A command is one 256-bit descriptor on ``cmd_data``. Reserved bits are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - opcode
     - 1 fill, 2 fence; any other value is an unknown opcode
   * - 6:4
     - stream
     - stream number
   * - 15:8
     - tag
     - returned in the fence's completion word, and recorded with an error
   * - 20:16
     - length
     - fill value length *L* in bytes, 1 to 16
   * - 40:24
     - address
     - destination byte address, 0 to 0x1FFFF
   * - 57:41
     - X count
     - bytes in a row, 1 to 131,071 (0 is an error)
   * - 69:58
     - Y count
     - rows in a plane, 1 to 4,095 (0 is an error)
   * - 81:70
     - Z count
     - planes, 1 to 4,095 (0 is an error)
   * - 98:82
     - Y stride
     - bytes from one row's start to the next row's start
   * - 115:99
     - Z stride
     - bytes from one plane's start to the next plane's start
   * - 255:128
     - value
     - fill value; byte *j* of the value in bits 128+8\ *j*\ +7 to 128+8\ *j*

A fence uses only the opcode, stream and tag fields.

Fill expansion
--------------

A fill writes the rows of a three-dimensional block. Plane *z* (0 to Z−1) and row *y* (0 to Y−1) start at
byte address

    S(y, z) = address + y · Y stride + z · Z stride

and the row covers the X bytes from S to S + X − 1. Byte S + *i* of a row receives value byte (*i* mod *L*), so
every row starts at the value's first byte. Rows are produced with *y* counting fastest, then *z*. Memset is a
fill with Y and Z counts of one.

The data array holds 128 KiB. Byte address bits 16 to 7 give the line address, line address bits 1 and 0 the
bank, and line address bits 9 to 2 the line index within the bank. Each row is written as line writes in
ascending line order, from line S >> 7 to line (S + X − 1) >> 7. Each line write carries the whole 1,024-bit line
and a 128-bit byte mask with a one for each byte of the line that lies in the row. A line whose mask is not all
ones is partial.

Rows may overlap. Line writes are applied in the order produced, so a byte written by two rows holds the value of
the later row.

Before starting a row, the line generator checks that S + X − 1 ≤ 0x1FFFF. At the first row that fails, the rest
of the descriptor is stopped: no line of that row or any later row is written, the lines already written stay,
and the stop is reported as error 5 (footprint) on the descriptor's stream.

One line generator serves all streams. It expands one descriptor at a time to its end, and takes the next
descriptor from the streams whose queue head is a fill, in round-robin order. A fill is expanded at one line per
cycle, across its rows and planes, while the bank scheduler grants every line. Between descriptors the generator
may leave idle cycles.

Streams and the command port
----------------------------

Each present stream has a queue of four descriptors, fences included. ``cmd_ready[s]`` is a register output for
each stream-field value *s*:

* for *s* below ``STREAMS``, it is high when stream *s*'s queue can take a descriptor;
* for *s* from ``STREAMS`` to 7, all bits come from one register, the ready of a single-entry slot for commands on
  absent streams, which is low while that slot holds a fence that waits for the completion port.

The crossbar must present a command only with ``cmd_ready`` of its stream high, and keep ``cmd_valid`` and
``cmd_data`` stable until the transfer. A command is transferred at an edge at which ``cmd_valid`` and
``cmd_ready[stream]`` are both high. ``cmd_ready`` is a function of registers only (each bit is a queue's ready
register gated by the reset-release register) and never depends on ``cmd_valid`` or ``cmd_data`` in the same cycle.
A full queue lowers only its own stream's bit, so other streams are not blocked. When a queue has room and the unit
is out of reset, its ready bit rises within 4 cycles. A fill leaves its queue when the line generator starts it. A
fence leaves its queue, or the absent-stream slot, when it is chosen to complete, so that ready bit can rise two
cycles before the fence's completion word is on ``cmp_valid``.

At acceptance, a command is checked in this order, and the first rule that applies decides:

.. list-table::
   :header-rows: 1

   * - Condition
     - Fill
     - Fence
     - Unknown opcode
   * - stream ≥ ``STREAMS``
     - dropped, error 6
     - completes at once with error status, error 6 (in revision B after a wait of at most ``STREAMS`` cycles
       while other fences are ready)
     - dropped, error 6
   * - unknown opcode
     -
     -
     - dropped, error 2
   * - stream disabled
     - dropped, error 1
     - queued; completes with error status; error 1
     -
   * - length 0 or over 16
     - dropped, error 3
     -
     -
   * - X, Y or Z count of 0
     - dropped, error 4
     -
     -
   * - none of the above
     - queued
     - queued
     -

A fence is never dropped at acceptance, so its requester gets a completion unless a core reset discards it. Whether
a stream is enabled is sampled at acceptance only; disabling a stream does not stop descriptors that are already
queued.

Fences and the completion port
------------------------------

A fence completes when it is at the head of its stream's queue, no earlier descriptor of its stream is still being
expanded, and every line that those descriptors produced has been acknowledged by its bank. A bank acknowledges a
line once its macros have written it, so after a completion every line of every earlier fill of that stream is in
the arrays. A tag-pipeline read transferred at the edge that ends the completion's cycle, or later, returns that
data.

Fences of one stream complete in order. Fences of different streams complete independently. Fences that are ready
to complete in the same cycle leave one per cycle. The two revisions of the design choose among them differently,
and nothing else at the ports differs between them.

.. list-table:: Completion order of fences that are ready in the same cycle
   :header-rows: 1

   * - Revision
     - Parts
     - Order
   * - A
     - releases 1.0 to 1.3, both parts
     - lowest stream number first; the absent-stream slot counts as stream 8
   * - B
     - releases 1.2 and 1.3, both parts
     - in turn: stream 0, 1 and so on to ``STREAMS`` - 1, then the absent-stream slot, then stream 0 again. The
       first in turn is the entry after the one whose fence completed last, and stream 0 after a core reset.

In revision A the order is fixed, so a ready fence waits for as long as lower streams offer a ready fence in every
cycle, which can last as long as the crossbar sends nothing but fences on lower streams.

In revision B a fence that is ready to complete is chosen in the cycle in which it becomes ready or at most
``STREAMS`` cycles later, whatever the other streams offer. Its completion word therefore reaches ``cmp_valid`` at
most ``STREAMS`` cycles later than it would with no other fence ready. This bound holds for a fence on an absent
stream too, which the acceptance table lets complete at once: it may wait as long when other fences are ready.

With no other fence ready, a fence that enters an empty queue with no fill of its stream queued, expanding or
unacknowledged, or the absent-stream slot, puts its completion word on ``cmp_valid`` in the cycle after the fourth
edge after its transfer, and a fence queued right behind another fence of its stream puts it there one cycle after
that fence's word.

A fence at the head of a queue holds the descriptors behind it until it completes.

.. list-table:: Completion word ``cmp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - the fence's tag
   * - 10:8
     - the fence's stream field
   * - 11
     - error status
   * - 15:12
     - zero

The error status of a fence is one when any of these holds:

* the stream was absent or disabled when the fence was accepted;
* a command of its stream that was accepted after the previous fence of that stream (or since reset) and before
  this fence was dropped at acceptance;
* a fill of its stream that was accepted before this fence, and after the previous fence, was stopped by the
  footprint check.

A drop after the fence, or a software clear of the error register, does not change the fence's status.
Implementation: a per-stream pending flag, set by a drop, is copied into the fence's queue entry at enqueue and
cleared; a per-stream stopped flag, set by a stop, is read when the fence completes and cleared then. Because a
fence waits until every earlier fill of its stream has finished expanding, and no later fill starts before it
completes, the stopped flag then covers exactly the fills between the two fences.

Errors
------

.. list-table::
   :header-rows: 1

   * - Code
     - Error
     - Sets
   * - 1
     - fill or fence on a disabled stream
     - stream's error bit; a dropped fill also sets the pending flag
   * - 2
     - unknown opcode on a present stream
     - stream's error bit, pending flag
   * - 3
     - fill length 0 or over 16
     - stream's error bit, pending flag
   * - 4
     - X, Y or Z count of 0
     - stream's error bit, pending flag
   * - 5
     - a row leaves the array (fill stopped)
     - stream's error bit, stopped flag
   * - 6
     - command on an absent stream
     - nothing per stream

Every error is also offered to the first-error record (``FIRST_ERROR``), which takes it only when empty. When an
acceptance error and a stop occur in the same cycle, the stop is recorded. An acceptance error sets the stream's
error bit, and is offered to the first error record, at the edge after the command's transfer. A stop does so no
later than the completion of the next fence of its stream.

Tag-pipeline port
-----------------

The tag pipeline sends at most one request per cycle. ``tp_req_ready`` is a combinational function of registers
only. Out of reset it is high whenever the top's input register is empty or its request is granted in that cycle
(op 3 leaves without a grant), so without contention the port takes one request per cycle. A request is transferred
at an edge at which ``tp_req_valid`` and ``tp_req_ready`` are both high, and the top's input register loads it at
that edge. The tag pipeline keeps the request stable until the transfer.

* A read (op 0) names a line and a sector. It returns the sector's 256 bits and its valid bit on the read-return
  port with the request's tag.
* A write (op 1) writes the bytes of ``tp_req_data`` that ``tp_req_mask`` selects. A write with an empty mask
  changes nothing, but like any partial write it holds its bank for two cycles. It is not acknowledged.
* An invalidate (op 2) clears the line's four sector-valid bits. The data stays.
* Op 3 is reserved. It is transferred, takes no grant, never waits for a bank and has no effect.

Each line has four sector-valid bits, one per 256-bit sector (sector *k* holds bytes 32\ *k* to 32\ *k*\ +31).
A write, from the tag pipeline or a fill, full or partial, sets sector *k*'s valid bit only if the bit was already
set or the write's mask covers all 32 bytes of sector *k*. Bits of sectors that the mask does not fully cover are
unchanged. So a partial write to an invalid sector leaves it invalid, and only a valid sector merged with new bytes
holds valid data.

Read return
~~~~~~~~~~~

``rr_valid`` is high for one cycle with ``rr_tag``, ``rr_data`` and ``rr_sector_valid``. The read latency is
counted in edges from the edge that loads the read into the top's input register to the edge that loads its sector
into the top's output register. Without contention it is exactly 6 for every bank, so ``rr_valid`` is high in the
cycle after that sixth edge. Reads return in the order in which they were granted, and since the latency is the
same for every bank, in the order transferred. The data of an invalid sector is undefined.

A read is delayed, and the latency grows, only while its bank is busy (a partial write in its second cycle), or
while an aged fill line waits for the same bank (see below). A read waits at most 3 cycles for its grant, so its
latency is at most 9.

Bank scheduling and ordering
----------------------------

Each cycle the scheduler sees at most one tag-pipeline request (the one in the top's input register) and one fill
line, and grants each to its bank. The rules, which decide the outcome wherever two requests meet, are:

#. A bank takes at most one request per cycle.
#. Line writes share one write bus, so at most one line write is granted per cycle. A read or an invalidate uses
   no write bus and can be granted in the same cycle as a write to another bank.
#. The tag-pipeline request goes first, unless the fill line has waited 16 cycles or more. Such an aged fill line
   keeps priority until it is granted. Meanwhile no tag-pipeline request is granted to its bank, and no
   tag-pipeline write is granted at all, because the write bus is reserved for the aged line (a tag-pipeline read
   or invalidate to another bank still is). A line has waited 16 cycles once it has been offered without a grant
   at 16 edges.
#. A partial write holds its bank for two cycles: the next grant to that bank comes two cycles later at the
   earliest. A full write, a read and an invalidate hold it for one.
#. Requests for one line take effect in grant order. A read granted after a write to the same line returns the
   written data, and one granted before returns the old data.
#. Fill lines are granted in the order the generator produces them, one at a time.

When a tag-pipeline request and a fill line for the same line wait in the same cycle, which takes effect first is
therefore decided by rule 3. Across different lines the interleaving of tag-pipeline requests and fill lines is
free within these rules.

Register file
-------------

The register file is on ``axil_clk``. Each channel follows AXI4-Lite. The unit takes one write and one read at a
time. A write is performed once both its address and its data have been transferred, in either order, and its
response follows on the B channel. Unmapped addresses read as zero and ignore writes; every response is OKAY.
Address bits 1 and 0 are ignored. Byte strobes are honoured: the enables and error bits are in byte 0 and the
clear bit of ``FIRST_ERROR`` in byte 3.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``STREAM_ENABLE``
     - read, write
     - [``STREAMS``-1:0]: stream enables
     - 0 by ``axil_rst_n``
   * - 0x004
     - ``ERROR_STATUS``
     - read, write one to clear
     - [``STREAMS``-1:0]: sticky error bit of each stream
     - 0 by ``rst_n``
   * - 0x008
     - ``FIRST_ERROR``
     - read; write one to bit 31 to clear
     - [3:0] code, [6:4] stream field, [15:8] tag, [31] valid; all zero while not valid
     - 0 by ``rst_n``
   * - 0x00C
     - ``CONFIG``
     - read
     - [3:0] ``STREAMS``, [11:8] queue depth (4)
     -

The error bits and the first error record are held in the ``clk`` domain and read as levels. A write of one to
an error bit, or to bit 31 of ``FIRST_ERROR``, reaches the ``clk`` domain as a clear pulse of exactly one ``clk``
cycle per write. An error that is set in the cycle of the pulse stays set. A read whose address is transferred
after the write's response sees the cleared bit, unless a new error has set it again.

A ``STREAM_ENABLE`` write applies to every command transferred after its write response.

Clocks
------

``axil_clk`` is divided from ``clk`` outside the macro. Its rising edges coincide with every second rising edge of
``clk``, and the skew between the two clock pins must stay within 100 ps. The two clocks are timed together as one
synchronous pair, with that skew added to the uncertainty of every path between them. No synchronizer is used.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and synchronous to their own clocks. Each can be applied alone.

Core reset ``rst_n``
   ``rst_n`` must be held low for at least 8 ``clk`` cycles. It clears the descriptor queues, the absent-stream
   slot, the line generator, the scheduler, the outstanding counts, the pending and stopped flags, the error bits,
   the first error record and every bank's sector-valid bits. Fills in progress stop and fences in the queues are
   discarded without a completion. The SRAM contents are kept, but every sector reads as invalid. The register file
   (``STREAM_ENABLE``) is kept. From the edge that samples ``rst_n`` low until the unit has left reset,
   ``tp_req_ready`` and ``cmd_ready`` are low and ``rr_valid`` and ``cmp_valid`` are low. A command or tag-pipeline
   request transferred at that edge is discarded with the rest. The unit leaves reset within 4 cycles after
   ``rst_n`` is sampled high, once every bank has; no return or acknowledgement from before the reset appears after
   it. A request that waits at a port in the first cycle after reset is transferred once its ready rises.

Register reset ``axil_rst_n``
   It clears the register file, so every stream is disabled. From the ``axil_clk`` edge that samples it low until
   the edge that samples it high, ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low and
   ``axil_bvalid`` and ``axil_rvalid`` are low; a transaction in progress is lost. Afterwards fills are dropped
   with error 1 and fences complete with error status until software enables their streams again. Descriptors
   already queued finish as usual. The error bits and the first error record belong to the ``clk`` domain and are
   not changed, and no clear pulse is generated.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and both clocks run at 10 ns.
Scan flops replace the plain flops in the layout flow and are stitched by location. Each bank chain is entered
from a top register and leaves into a top register placed beside the bank, so no scan path runs from a bank pin to
a top port. In the RTL, the top's ``scan_out`` is zero, and the banks' scan pins are joined to the top's ports until
the layout flow stitches them. ASAP7's scan flop has only an inverted output, so data shifted through a chain
is inverted once per flop.

Bank partition ``l2f_bank``
---------------------------

The bank holds 256 lines of 1,024 bits in eight 256 x 128 single-port macros and the lines' sector-valid bits.
The top drives it through registers and reads it into registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset (the top's registered reset)
   * - ``req_valid``
     - in
     - 1
     - request valid; the bank has no ready
   * - ``req_op``
     - in
     - 2
     - 0 read, 1 write, 2 invalidate, 3 no operation
   * - ``req_line``
     - in
     - 8
     - line index within the bank
   * - ``req_sector``
     - in
     - 2
     - sector of a read
   * - ``req_tag``
     - in
     - 8
     - tag of a read
   * - ``req_fill``
     - in
     - 1
     - the write is a fill line and is acknowledged
   * - ``req_stream``
     - in
     - 3
     - stream of a fill line
   * - ``req_data``
     - in
     - 1024
     - write data
   * - ``req_mask``
     - in
     - 128
     - write byte mask
   * - ``rsp_valid``, ``rsp_tag``, ``rsp_data``, ``rsp_sector_valid``
     - out
     - 1, 8, 256, 1
     - read response
   * - ``ack_valid``, ``ack_stream``
     - out
     - 1, 3
     - fill-line acknowledgement
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Counted from edge B, the edge that loads the bank's input register:

* a read reads its sector's two macros at B+1, and ``rsp_valid`` is high in the cycle after B+2;
* a full write writes the eight macros at B+1;
* a partial write reads the eight macros at B+1, merges each byte by the mask at the macro pins, and writes at
  B+2; the top sends nothing to the bank in the cycle after B;
* an invalidate clears the line's sector-valid bits at B+1;
* a fill write's acknowledgement is registered at the edge at which the macros take it, so ``ack_valid`` is high
  in the cycle after B+1 for a full line and after B+2 for a partial one.

Macro *k* holds bytes 16\ *k* to 16\ *k*\ +15 of every line, so macro pair *k* holds sector *k*.
