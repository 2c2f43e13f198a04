Bank floorplan
==============

The bank partition ``l2f_bank`` is a rectangle whose long west edge carries all its signal pins and faces the
top level's spine. Its eight SRAM macros stand in two rows against the east edge, and a logic band along the west
edge holds the input and output registers, the sector-valid array and the control. Each pair of macros has a
channel between them for its byte merge, and the sector select lies in the inner channels. The figures below come
from the runs that decided them (``runs/``).

.. image:: images/l2f_bank_routed.png
   :width: 320

The picture shows the routed bank's M5 (vertical) and M6 (horizontal) wires over the macros and channels (run
bank-31, drawn by ``make image-bank`` and copied here).

Outline
-------

The outline comes from the first synthesis at a starting utilization of 53%, counting cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macros, 8 x 16.72 x 84 um
     - 11,235.8 um²
   * - cells of the first synthesis (9,108 cells, 2,486 registers)
     - 1,295.9 um²
   * - core at 53%
     - 23,644.8 um²
   * - core, 697 rows by 2,327 sites
     - 125.658 x 188.190 um, 23,647.6 um², 53.0%
   * - die, 1.08 um beyond the core on every side
     - 127.818 x 190.350 um, 24,330.2 um²

At 1.40 to 1 the same area gives a core of 129.98 x 181.98 um, whose band between the macro rows is 13.9 um
high. The first global routes overflowed in that band and at its ends (bank-03, bank-06), so the core was made as
tall as two macro rows and a 20 um band, which puts it at 1.498 to 1 (bank-07), within the 1.5 to 1 that the plan
allows for this case. The outline and the starting utilization have not changed since. The routed bank (bank-27)
holds 14,340 cells besides 4,231 taps and end caps, and 13,283 um² with the macros, 56% of the core.

Macro rows and channels
-----------------------

Macro pair k (macros ``u_sram<2k>`` and ``u_sram<2k+1>``) holds sector k. Pairs 0 and 1 form the north row, flush
with the core's north edge, and pairs 2 and 3 the south row, flush with its south edge. In each row the outer pair
(0 and 2) stands against the east edge and the inner pair (1 and 3) west of it, its east macro 0.074 um from the
outer pair's west macro. The west macro of each pair is mirrored about the Y axis (``MY``) so that its pins, which
are all on the macro's west edge on M4, face those of the upright east macro (``R0``) across the pair's channel. No
macro is turned, because a via onto a turned macro's M4 pin would overhang into its M4 obstruction.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
   * - inner pair, ``MY`` and ``R0``
     - 35.748 and 64.476
     - north 105.264, south 1.104
   * - outer pair, ``MY`` and ``R0``
     - 81.270 and 109.998
     - as above
   * - channels
     - 12.01 (inner and outer)
     -
   * - band between the rows
     - from 35.748 to the east edge
     - 85.104 to 105.264 (20.16 um)
   * - logic band
     - 1.08 to 35.748 (34.67 um)
     -

A macro's y is a multiple of 0.048 um, so that every macro pin lies on an M4 track, and its x a multiple of
0.054 um. Back to back on that grid the inner and outer pairs came 0.020 um apart, under the M4 spacing (0.024 um)
between their obstructions, so the inner pair stands 0.1 um further west (bank-24). Rows keep 1.08 um from a macro's
sides and 0.54 um from its ends. The band between the rows has no rows east of the logic band: it carries no cell,
tap or rail, so its M2 and M4 tracks are free for the outer pairs' wires (bank-04).

Each macro's read pins lie in its lower 37 um (0.05 to 36.6 um from its lower edge) and its write pins in the upper
37 um (39.2 to 75.8 um). The channels hold:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cells
   * - each pair's
     - the merge cells that drive its macros' write data, the inverters behind the data and mask registers that
       feed them, and a second inverter for each mask
   * - north inner
     - the north row's select gates (``AO221``) of the west macros' bits
   * - south inner
     - the south row's select gates (``AO32``) and the north row's gates of the east macros' bits
   * - outer, merge cells
     - the half that meets the band (the north pair's read-pin height, the south pair's write-pin height)

Synthesis merges the sector chain into two gates a bit, one for the south row's pairs and one for the north row's
pairs and the first gate's result. Splitting the north gates by macro lets each row's M6 over its inner west macro
carry half of the 256-bit result (bank-18). Each channel's share of a mask or select enable has its own inverters in
the channel, so that the register sends one wire across the macros (bank-19 to bank-21), and the outer pairs' write
data reach their channels through the band (bank-26). ``channels.tcl`` holds these cells in inclusive regions for
global placement and releases them right after it, because the placer keeps every other cell out of a region, the
hold and repair buffers of later steps too (bank-24).

Pins
----

All 1,467 signal pins lie on the west edge, on M4, two M4 tracks (0.096 um) apart within a group. ``clk`` is at the
middle of the edge (95.175 um). From ``clk`` outwards the groups follow the data flow.

.. list-table::
   :header-rows: 1

   * - Half
     - Groups, from ``clk`` outwards
   * - north
     - write data of pair 0 (outer), write data of pair 1 (inner), request control and ``rst_n``
   * - south
     - write data of pair 2 (outer), write data of pair 3 (inner), scan and test, acknowledgement, read return

Write data stand byte by byte with their mask bit. The outer pairs' data lie next to the band that leads to their
channels, and the inner pairs' data further out, where they cross their row's first macro on M6 (bank-06). The
south half holds 864 pins in 83 um, so M6 pins are not needed.

Tracks into the macro area
--------------------------

Over the macros M6 is the only horizontal layer, as the macros obstruct M1 to M4. At the column of the inner west
macros (x = 44 um) the global route has about 557 M6 tracks over each row and 850 on M2, M4 and M6 in the band,
after the platform's adjustment of 0.25. On M6 that adjustment leaves four of the six partition tracks in a global
route cell of 0.57 um, a cut of 33.7%.

About 1,430 signals cross that column: the four pairs' write data and masks (4 x 288), the 256-bit result and the
controls. In the routed bank the inner pairs' write data take their row's M6, the outer pairs' come through the
band, and the result splits between the rows.

.. list-table::
   :header-rows: 1

   * - Global route
     - bank-14
     - bank-27
   * - overflow after placement (M6)
     - 887 (671)
     - 347
   * - die above what detailed routing fills with ease
     - 1.1%
     - 0.2%
   * - overflow after the clock tree and repairs
     -
     - 352
   * - router markers after detailed routing
     -
     - 0

The overflow left is one track at a time, over ``u_sram2`` and ``u_sram6`` at the inner pairs' write pins, where
288 write wires meet 37 um of pins, and every edge of it has free tracks, so detailed routing clears it. An adjustment
of 0.15 on M5 and M6 (five of six tracks) takes the overflow to about 20 but puts 5 to 10% of the die above what
detailed routing fills with ease, and was not kept (bank-17). The placer is sensitive here: three placements of the
final settings gave 96 to 299 overflowing tracks (bank-26).

Reserved M6 tracks
------------------

Every third M6 track belongs to the top: the tracks at 0.016 + 0.192 j um from the die's lower edge, 991 of them.
``flow/l2f_bank/tracks.tcl`` gives the partition's own M6 tracks only, 1,982 at 0.080 and 0.144 um past each
reserved one, so that neither the router nor the grid can use a reserved track. ``scripts/check_floorplan.tcl``
fails if any M6 track of the layout lies on a reserved one, or any M6 wire, strap or pin comes within a wire and its
spacing (0.048 um) of one. It passes on the routed bank's 9,629 M6 shapes. The abstract keeps the M6 shapes exactly
and closes M1 to M5 (``scripts/abstract_lef.tcl``), M4 but for a 0.5 um strip along the pin edge, and
``scripts/check_abstract.tcl`` checks the same clearance there. In that strip the abstract keeps the bank's own M4
wires that do not overlap a pin (197 of 1,664 shapes on bank-31) as obstructions, so that the top's router keeps its
spacing to them: without them, top-16 put a via's M4 patch 36 nm from the end of such a wire, which the sign-off's
deck marked (``runs/signoff-04.rst``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails along the rows, 0.018 um
   * - M5
     - VDD and VSS straps, 0.12 um, 0.192 um apart, every 5.376 um (112 M5 tracks), on M5 tracks; over the macros
       they take the macros' M4 supply stripes through M4 to M5 vias
   * - M6
     - groups of four 0.032 um straps (VDD and VSS below a reserved track, VDD and VSS above it) every
       10.752 um, 71 straps with 3,172 cuts to M5, two at each crossing; the straps are the partition's supply
       pins

M6 allows 0.032 um and then 0.16 um and up, and a 0.16 um strap with its spacing would cover a reserved track, so
the M6 straps are minimum-width wires on the partition's own tracks. The grid generator finds no via from an M5
strap to such a wire, so ``pdn_straps.tcl`` draws the M6 straps, their ``VIA56`` cuts and the pins after the rest
of the grid (bank-02). A strap that crosses no M5 strap of its net is left out: the lowest VDD strap lay below the
M5 straps and floated (bank-27).

With the workload's power (55.2 mW, of which the macros draw 50.8 mW), the sign-off's static drop check read
0.637% on VDD at ``u_sram4`` with one ``VIA56`` cut at each crossing, over the partition's 0.6%. Each macro's
supply is fed through the cuts where the M6 straps cross the M5 straps over it, and those single 11.8 ohm cuts
carried about half of the drop. Two cuts at each crossing, 0.048 um apart, brought the drop to 0.474% on VDD and
0.482% on VSS (bank-29).

Clock tree
----------

The tree is built from ``clk`` with its wires estimated on M5. The SRAMs' clock pins leave ``clk`` for the tree
build, since the tree builder would give them a tree of their own, and then join the register tree
(``post_cts.tcl``). Each pair's two clock pins have a buffer between them, fed by a chain of ``BUFx16f`` at most
60 um apart from the tree's root, so that the chain's delay follows the corner as the tree's does. The registers'
mean arrival is 195 ps at the slow corner and 103 ps at the fast one. The north outer pair, about 200 um of wire
from the clock pin, is clocked some 90 ps later (bank-24, bank-27).

The chains hang on the tree's root net, and their load slows the root buffer against the input clock gate, which
hangs on the port's net beside it. In bank-30 the root, a ``BUFx5``, took 77 ps where the gate took 42 ps, and after
routing the gated input registers took their clock some 38 ps before the rest. ``post_cts.tcl`` therefore sizes each
repeater on the port's net again once the chains are in place, to the buffer that gives the registers the smallest
spread of arrival at the slow corner: in bank-31 the root became a ``BUFx12f``, and the routed registers take their
clock between 195 and 219 ps at the slow corner (clock skew 21.8 ps and port-register skew 14.0 ps in the
sign-off, from 50.0 and 30.1 ps).

Scan
----

After the floorplan every flop (``DFFHQNx1`` to ``x3``) is replaced by its scan twin (``SDFHx1`` to ``x3``), which
has the same D, clock and QN, so the stored polarity is unchanged. ASAP7's scan flops have only QN, so each link of a
chain inverts. After global placement the 2,489 scan flops are stitched by location into 8 chains, each on one
branch of the clock: 4 chains of 328 or 329 flops on ``clk`` and 4 of 294 on the input register's gated clock. Each
chain starts and ends near the west edge, and every ``scan_in`` and ``scan_out`` port has a buffer of its own.
``scan_en`` reaches the scan-enable pins through a buffer tree built by the placement's repair.

Views
-----

``make views-bank`` writes the views for the top into ``build/l2f_bank/views/``: the abstract ``l2f_bank.lef`` and
one Liberty model a corner, ``l2f_bank_slow.lib`` and ``l2f_bank_fast.lib``. Each model comes from a session with
that corner's libraries alone, the final extraction, and the functional constraints without their
``set_driving_cell`` line, which the model would otherwise count into every arc.
