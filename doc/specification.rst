Termoli-L2F design specification
================================

Termoli-L2F is the fill and memset unit of one GPU L2 slice together with the slice's data banks. It is built in
ASAP7 for a 1.0 GHz core clock as one hard macro, which the GPU places 128 times. The macro holds four instances
(``u_bank0`` to ``u_bank3``) of one hardened bank partition, ``l2f_bank``, and a top level, ``l2f_top``, whose
logic lies in a vertical spine between them. The port and register behaviour is specified in
:doc:`interface`. This document gives the structure behind it: the pipeline, the floorplan, the clocks, and the
main sizes and margins.

The descriptor follows the count-and-stride descriptor of ViPS (*ViPS: Visual Processing System for Medical
Imaging*, section III, "Program Memory"), extended to three dimensions.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - top level
     - ``l2f_top``
     - spine logic, four bank instances, signal routing M1 to M7, power on M8 and M9
   * - partition
     - ``l2f_bank``
     - hardened once and placed four times, signal routing M1 to M6 less every third M6 track
   * - core clock
     - ``clk``
     - 1.0 ns, input of both levels
   * - register clock
     - ``axil_clk``
     - 2.0 ns, input of the top only, synchronous to ``clk``
   * - modes
     - ``func``, ``shift``
     - shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1
   * - resets
     - ``rst_n``, ``axil_rst_n``
     - active low, synchronous to their own clocks; the bank has ``rst_n`` only

``axil_clk`` is divided from the core clock outside the macro. The two clocks are timed together as one
synchronous pair, so the register file reaches the core domain over ordinary timed paths and no synchronizer is
needed. Every path between the two clocks carries 100 ps more uncertainty for setup and hold than the 30 ps and
8 ps of the core clock, because the two clocks enter on separate pins and share no path inside the macro. The
chip must keep the skew between the two pins within 100 ps (:doc:`integration`).

Every register that needs a reset has a synchronous one, because no ASAP7 scan flop has an asynchronous reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place in the floorplan
   * - tag-pipeline input register
     - ``l2f_top``
     - spine, north
   * - command queues, absent-stream slot, line generator, fence counters, error flags
     - ``l2f_fill`` and its submodules
     - spine, north
   * - scheduler and issue register
     - ``l2f_sched``
     - spine, north of the middle
   * - register file
     - ``l2f_regfile``
     - spine, north of the middle
   * - spine request stage (far banks), return stage (near banks)
     - ``l2f_spine_req``, ``l2f_return``
     - spine, middle
   * - return multiplexer, output register, completion register
     - ``l2f_return``
     - spine, south
   * - bank partition
     - ``l2f_bank``
     - west and east of the spine

SRAMs sit behind ``l2f_sram``, clock gates behind ``l2f_clock_gate``. The wide load-enabled registers (the bank
input register, the issue register, the tag-pipeline input register, the spine request stage, the descriptor
queue entries and the value register) are clocked through ``l2f_clock_gate``, whose test enable is
``test_mode``.

Pipeline
--------

A tag-pipeline read, counted in edges from the edge that loads it into the top's input register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Near bank (``u_bank0``, ``u_bank1``)
     - Far bank (``u_bank2``, ``u_bank3``)
   * - 0
     - top input register (north)
     - top input register (north)
   * - 1
     - issue register (scheduler grant)
     - issue register
   * - 2
     - bank input register
     - spine request stage (middle)
   * - 3
     - SRAM read
     - bank input register
   * - 4
     - bank output register
     - SRAM read
   * - 5
     - spine return stage (middle)
     - bank output register
   * - 6
     - top output register (south)
     - top output register (south)

Every bank returns in six edges, one less than the seven allowed, so returns never collide at the single read
return port. A far bank's request and a near bank's return each cross half the spine in one cycle, so no top-level
wire spans more than about 220 um in one cycle. The write bus fans out from the issue register to the two near
banks and to the spine request stage, which drives the two far banks.

Inside the bank, the input register loads only when its bank is addressed, so it holds a partial write for the
second cycle. A full write goes to the macros at the next edge. A partial write reads all eight macros at the next
edge, merges each byte by the mask at the macro pins, and writes at the edge after. The merge is one byte
multiplexer per byte (mask selects the new byte, else the byte read), which also serves a full write.

Partition budgets
-----------------

Every bank input is registered at the port, and every bank output comes from a flop. One budget per port group
therefore serves all four placements. The first budget gives the top 600 ps of each 1,000 ps cycle on ``req_``,
``rsp_`` and ``ack_``, leaving the partition 400 ps less uncertainty and setup on its side. The budgets, their
derivation and their revision from the flat run are in :doc:`constraints`.

Floorplan
---------

Partition ``l2f_bank``
~~~~~~~~~~~~~~~~~~~~~~

The eight macros are 16.72 x 84 um each, 11,236 um² together. With an estimated cell area of 1,400 to 2,200 um²,
53% utilization gives a core of about 24,000 to 25,000 um², which at a height to width of 1.4 is about 135 x 190 um.
The first synthesis fixes the cell area and the outline (:doc:`floorplan`).

The macros keep their own orientation or its mirror about the Y axis, because each macro's pins lie on its west
edge on M4 under an M4 obstruction, and a turned macro has no legal via landing. They lie in two rows, north and
south, against the core's east edge. Each row holds two facing pairs: the west macro of a pair is mirrored so that
its pins face east, across a channel of about 12 um, to the pins of the east macro. The channel holds the pair's
byte merge and the hold buffers on the macro inputs. A band of about 20 um separates the rows. Pair *k* holds
sector *k*. A row is therefore 4 x 16.72 + 2 x 12 = 91 um wide, and the logic band along the port edge about
45 um.

The logic band along the west (port) edge holds the input and output registers, the sector-valid array and the
control. About 1,450 signals cross into the macro area: 1,024 data and 128 mask bits to the four channels and 256
read bits back. The sector multiplexer is an AND-OR chain from pair to pair, so one 256-bit result leaves the macro
area instead of four. Over the macros only M6 runs horizontally (M4 is obstructed), and every third M6 track
belongs to the top, which leaves 2/3 x 84 / 0.064 = 875 tracks over each row. With the band between the rows on M2,
M4 and M6 this gives about 1,800 usable horizontal tracks, so the first global route decides the channel and band
widths.

All signal pins lie on the long west edge, on M4 with M6 where needed, with ``clk`` at its middle.

The partition's grid is M1 and M2 rails, M5 straps that cross the macros' M4 supply stripes, and M6 straps with its
supply pins on M6. M6 allows widths of 0.032 um and then 0.16 um and up; a 0.16 um strap with its spacing needs
0.304 um, but only 0.128 um of free pitch lies between two reserved tracks, so the M6 straps are minimum-width wires
in groups on the partition's own tracks. The reserved tracks are free in the partition's layout and in its LEF
abstract.

Top ``l2f_top``
~~~~~~~~~~~~~~~

The spine is about 90 um wide, set by the north pin count: about 1,600 pins on M5 and M7 at a two-track pitch need
about 88 um. The west pair ``u_bank0`` (north) and ``u_bank2`` (south) is mirrored about the Y axis and the east pair
``u_bank1`` and ``u_bank3`` is not, so every port edge faces the spine. North and south instances are not flipped,
so their pin order along the edge is the same. The channel between the north and south instance on each side is at
most 12 um. The die is then about 2 x 135 + 90 + margins = 365 um wide and 2 x 190 + 12 + margins = 400 um tall.

Tag-pipeline, command, AXI4-Lite, clock, reset and scan ports enter at the north end of the spine; read return and
completion leave at the south end. The top routes to M7 and keeps every third M6 track over the partitions for
its crossings. Its grid is M7 straps and an M8 and M9 mesh, which join the partitions' M6 pins and the spine's own
rails, fed at bump pads on M9.

Clocks, scan and test
---------------------

Each level builds its own tree from its ``clk`` pin. The top's tree is balanced to the partitions' internal
insertion delay, taken from their timing views and checked in the flat run, so that the spine's port registers and
the banks' port registers are clocked together. Scan flops replace plain ones after the floorplan and are stitched
by location after global placement, with each chain on one clock and no chain longer than about 600 flops.
ASAP7's scan flop has only an inverted output, so chains invert. The bank has eight chains on its ``scan_`` pins,
and the top connects them to its own ports beside its sixteen own chains.

Power and static drop
---------------------

The static drop limit of 3% per rail is shared between the levels, because their drops add: 2.4% for the top and
0.6% for the partition. Each macro is taken at 3.5 mW at full rate, so a bank's macros draw 28 mW and the four
banks 112 mW, to which their cell power is added. At the top, each bank draws the power of its own sign-off run
through its M6 supply pins. Each bump pad is declared as several feed points across the pad, not one.

Size
----

The first plan estimated each level's size before any RTL existed. The measured sizes below are those of the design
with ``STREAMS`` = 4, from run signoff-08 (1,000 MHz part): cells after synthesis (logic cells, without the macros),
after placement (with the scan flops, the port buffers and the placement's repair), and in the final layout (with
the clock trees, the hold buffers and the budget buffers), never counting fillers, decaps or taps. The sign-off's
``size`` check allows synthesized cells up to 1.5 times its ``cells`` setting.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned (first estimate)
     - Synthesized
     - Placed
     - Final
     - Sign-off ``cells`` setting
   * - ``l2f_bank``, each of four
     - 21,000 cells and 8 macros
     - 9,028
     - 11,590
     - 13,728 and 8 macros
     - 42,000
   * - ``l2f_top``
     - 16,000 cells
     - 30,114
     - 40,367
     - 54,151
     - 32,000
   * - macro in all
     - 100,000 cells
     - 66,226
     - 86,727
     - 109,063
     -

The bank came out at less than half of its estimate because its control is small: every port is registered once,
the sector-valid bits and the byte merge are plain registers and AND-OR logic, and 1,448 of its 2,489 flops are
port registers. The top came out at about twice its estimate at synthesis, and at over three times in the final layout, because the spine carries the 1,024-bit write data and
its mask to the banks through pipeline registers in the request spine and the scheduler, which the estimate had
not counted, and because the write bus needs repeaters along the spine; the four streams' descriptor queues add
about 1,700 synthesized cells each. ``STREAMS`` stays at 4: the macro lands near 100,000 cells between placement
and the final layout, and two streams more or less would move it by about 5,000 to 7,000 placed cells.


Revisions
---------

Each part exists in two revisions, which differ only in the order in which fences that are ready in the same cycle
complete (:doc:`interface`, section "Fences and the completion port"). Revision A chooses the lowest stream
first. Revision B chooses in turn, so that a ready fence waits at most ``STREAMS`` cycles.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - How it is built
   * - A
     - 1.0 to 1.3
     - the committed RTL through the whole flow (``make signoff``, ``make signoff-1100``)
   * - B
     - 1.2 and 1.3
     - an ECO on each part's routed revision A top, from the patches in ``eco/``; the banks are revision A's

Revision B keeps the turn in a register of ``l2f_fence`` beside the completion register: the index of the entry
that comes first, reset to stream 0. Each stream queue takes its pop, which now comes later in the cycle, as a
final select between the count and ready that it would have with and without the pop. The three new flops are scan
flops on the clock leaf of the completion logic and join one of the top's chains, which becomes three flops longer
and inverts three more times (:doc:`handoff`). How the change was made, and its size, are in :doc:`eco`.
