Top-level floorplan
===================

The top level ``l2f_top`` places the four instances of the bank partition in mirrored pairs west and east of a
vertical spine, which holds all of the top's own logic. Every bank's port edge faces the spine. The tag-pipeline,
command, register, clock, reset and scan ports enter at the north end of the spine, and the read return and
completion ports leave at its south end. The floorplan is written as scripts in ``flow/l2f_top/`` that find the
banks, stages, ports and supply wires by query, so that they follow a change of the bank's outline.

.. image:: images/l2f_top_placed.png
   :width: 420

Outline
-------

The outline is set by the bank's abstract and by the north pin count. The spine must be as wide as the north pins
need, and the channel between the north and the south bank of a side is at most 12 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bank outline (``l2f_bank`` abstract)
     - 127.818 x 190.350 um
   * - edge between die and core, west and east
     - 0.972 um (18 sites)
   * - pin bands between die and core, north and south
     - 3.240 um (12 rows)
   * - spine between the west and east banks
     - 92.016 um
   * - channel between the north and south banks
     - 5.106 um
   * - die
     - 2 x 127.818 + 92.016 + 2 x 0.972 = 349.596 um wide, 2 x 190.350 + 5.106 + 2 x 3.240 + 0.024 = 392.310 um
       tall
   * - core
     - 0.972 to 348.624 um by 3.240 to 389.070 um (1,429 rows)

The remaining 0.024 um lifts the south banks onto their 0.192 um placement step. No top wire runs between a north
and a south bank, so the channel is not set by routing. Its 5.1 um keep the banks' halos apart and leave twelve
rows, with their taps, that join the spine at mid height.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Origin (um)
     - Orientation
   * - ``u_bank0``
     - north-west, near
     - 0.972, 198.720
     - ``MY``
   * - ``u_bank1``
     - north-east, near
     - 220.806, 198.720
     - ``R0``
   * - ``u_bank2``
     - south-west, far
     - 0.972, 3.264
     - ``MY``
   * - ``u_bank3``
     - south-east, far
     - 220.806, 3.264
     - ``R0``

The bank's pins lie on its own west edge, so the west pair is mirrored about the Y axis to turn that edge towards
the spine. North and south banks keep the same orientation, so their pin order along the edge is the same. A bank's
origin lies on a multiple of 0.192 um in y, the common multiple of the M4 pitch (0.048 um) and the M6 pitch
(0.064 um), so that its M4 pins lie on the top's M4 tracks and its reserved M6 tracks on the top's M6 tracks.
``flow/l2f_top/banks.tcl`` derives the origins from the bank's abstract and the core, and stops if the channel
leaves 0 to 12 um.

Every third M6 track over a bank belongs to the top (:doc:`floorplan`). The top uses the platform's M6 tracks,
0.016 + 0.064 j um from the die's lower edge, and the bank's reserved tracks, 0.016 + 0.192 j um from its own edge,
fall on them, so the top's router may cross a bank on M6 there.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Groups from west to east
     - Pins
   * - north
     - ``cmd_``, ``axil_`` (with ``axil_clk`` and ``axil_rst_n``), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, ``tp_``
     - 1,649
   * - south
     - ``rr_``, ``cmp_``
     - 283

Pins stand on M5 and M7 at two tracks apart (0.096 um on M5, 0.128 um on M7), which gives 18.2 pins per micron of
edge. The 1,649 north pins therefore need 90.5 um, and the spine's 92.016 um, less one track at each end, offers
1,674 places. ``flow/l2f_top/pins.tcl`` merges the places of both layers from west to east and spreads each edge's
ports evenly over them, the south pins too.

The core stops 3.24 um short of the north and south die edges. These pin bands hold no rows and no M7 straps, so a
pin above an M7 strap can step aside on M6 before it enters the core.

Spine stages
------------

The spine's logic follows the pipeline from north to south. For global placement each stage gets a band of the
spine as a placement region, given as shares of the core's height. Registers and clock gates carry their module's
name, and ``flow/l2f_top/spine_regions.tcl`` adds the gates in front of each stage's registers to that stage, then
the gates that only feed ports or banks to the stage that drives them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Modules
     - Band
     - Registers placed, median height (top-07)
   * - tag-pipeline input register
     - ``u_tp_input``
     - 0.75 to 0.97
     - 298.6 um
   * - register file
     - ``u_regfile``, ``u_clear_pulse``
     - 0.75 to 0.97
     - 383.4 um
   * - fill engine
     - ``u_fill``
     - 0.50 to 0.97
     - 288.9 um
   * - scheduler and issue register
     - ``u_sched``
     - 0.45 to 0.90
     - 239.5 um
   * - spine request stage
     - ``u_spine_req``
     - 0.10 to 0.60
     - 130.4 um
   * - middle stages
     - return stage of ``u_return``, ``u_ack_pipe``, middle stage of ``u_cmp_pipe``, ``u_reset``
     - 0.25 to 0.75
     - 43.2 um (return stage)
   * - south output registers
     - output register of ``u_return`` and of ``u_cmp_pipe``
     - 0.03 to 0.30
     - 7.8 um (read return)

The placer keeps every cell that is not a stage's member out of that stage's band, and it piles a stage's cells
against the edge of a narrow band. The bands therefore overlap widely, and the two ends of the spine, which belong
to no stage, take the port buffers. After the first global placement the regions are removed, and an incremental
pass lets the cells settle off the band edges and the port buffers reach their ports. Repair, legalization and the
clock tree then see no fences (top-02, top-03). The order of the stages holds through that pass, but the return
stage settles well south of mid height, next to the output register, because the near banks' read data leave the
south end of their edges and the path into the return stage has the slack to cross the spine.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails along the spine's rows, 0.018 um
   * - M7
     - VDD and VSS straps, 0.544 um, 5.4 um apart, every 10.8 um (40 rows), over the whole core; in the spine they
       take the rails through stacked vias, over the banks the banks' M6 supply pins, both with V6 cuts at a
       0.078 um pitch
   * - M8
     - VDD and VSS straps, 1.6 um, 3.6 um apart, every 7.2 um, from edge to edge
   * - M9
     - as M8, upright; M8 to M9 cuts at a 0.114 um pitch
   * - bump pads
     - 16 um square on M9, 49 for each rail on a 50.4 um lattice, the VSS lattice offset by 25.2 um both ways

The cut pitches keep the via arrays within the deck's cut spacing: the grid generator's own arrays stand 0.034 um
apart between M6 and M7, where the deck asks 0.045 um. Each bump pad stands on the centre of one of its rail's M9
straps and covers three of them. The sign-off takes each pad as nine feed points, where its three straps cross
three lines 6 um apart across the pad, because a single point per pad concentrates the current in one strap.
``flow/l2f_top/bumps.tcl`` writes these points from the layout's M9 straps into the ``[power]`` table of the
sign-off configuration.

The sign-off's static drop check draws each bank's current from one node on each of its pin shapes, all in a column
at the bank's centre, so the whole current runs along the 0.032 um M6 pins (about 12 ohm/um) to the two nearest M7
straps and the check reads about 11.6%. ``make ir-top`` stands in for it. It writes the same grid from the bumps
down to the cells' rails and the banks' M6 pins, gives every cell its power from the sign-off's power table and each
bank its own sign-off power, spreads each bank's current along its pin shapes in proportion to their area, and solves
the network. A second model puts each bank's current at the vias that land on its pins, which leaves out the drop
along the pins and reads about 40% lower; the check takes the worse of the two. It fails where current sits on a part
of the net that no bump reaches, where the currents do not add up to the table's power within 1%, and where its own
solve of the grid's cell sinks differs from the router's by more than 5 uV.

Scan
----

After the floorplan every flop is replaced by its scan twin (``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3``), which
keeps its data, clock and output. ASAP7's scan flops have only QN, so each link of a chain inverts. After global
placement ``flow/l2f_top/scan_stitch.tcl`` stitches the chains by location, each on one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - 0 to 31
     - ``clk``
     - ``scan_in[c]``, top flops, ``scan_in[c mod 8]`` of bank c/8, the bank's chain, its ``scan_out[c mod 8]``, top
       flops beside the bank, ``scan_out[c]``
   * - 32 to 46
     - ``clk``
     - top flops only
   * - 47
     - ``axil_clk``
     - the register file's flops

The chains on ``clk`` are equally long, the bank's flops counted: the top's ``clk`` flops and the 32 bank chains are
shared out over 47 chains, and a chain through a bank takes the rest of its share from the top, half before the bank
and half after it. The bank's chain lengths are traced in the bank's own routed database
(``flow/l2f_top/bank_chains.tcl``, into ``build/l2f_top/bank_chains.txt``), so the top follows a change of the
bank's chains. Every scan port has a buffer of its own beside its pin, and the first and last flop of each chain stand
near the north edge, so no scan path runs from a bank pin to a port.

Each bank's 16 legs, into and out of its 8 chains, run along the line from those chains' scan ports to the bank's scan
pins. The bank first takes the 16 flops nearest its scan pins, one for each leg, because the south of the spine holds
few flops, and then the flops nearest its line until its legs are full. These flops are dealt to 16 lanes side by
side, in windows of 16 along the line, so that each leg starts at the ports and ends at the bank. The flops that no
bank takes make chains 32 to 46, each a strip of the spine walked down its west half and back up its east half.

A link between two clock branches (flops behind different clock gates, or one behind a gate and one on the root)
needs hold buffers, because the two clock paths part above the gates and the 5% derates apply to both halves. Within
a window a lane therefore takes a flop of its own branch where one stands up to ten places across from it, and the
strips take each group of 24 flops branch by branch. On the stand-in views this halved the links between branches and
the scan inputs that missed hold after the tree, for 46% more scan wire (top-08).

The stitch takes the banks' scan pins off the nets to their ports. The buffers and inverters that timing-driven
placement had put on those nets are then left without a driver or without a load, and ``flow/l2f_top/dead_cells.tcl``
removes them right after the stitch (187 and 134 of them in top-12).

Placement
---------

Placement is timing- and routability-driven at a target density of 0.45, with the bands above, followed by design
repair, legalization and a timing repair at ideal clocks. The repairs have the bank's slow and fast views at their
two corners. The router's cures against crosstalk, which buffered every net into or over a bank and which no
limit of the sign-off asks for, are off (Tools, section Top level).

Clock tree
----------

The trees of ``clk`` and ``axil_clk`` start at their pins. The tree builder takes the bank's insertion delay from
the clock tree paths of its views (153 to 258 ps at the slow corner) and drives the banks' clock pins that much
earlier than the top's registers. Clock wires are estimated with M5's resistance, because the platform's figure of
51 ohm/um lies far above that of the layers the tree is routed on. The flow builds the tree without its own timing
repair. ``flow/l2f_top/post_cts.tcl`` then reads the constraints again over the built tree, so that the port budgets
count from its mean arrival, and repairs setup and hold at both corners. The hold margin of -1 ps has the repair
mend only the ends that miss hold; at zero or above it also pads those that meet it narrowly (top-10).

The tree builder balances each bank's clock pin against the longest clock tree path of the bank's view, but the
bank's port registers, which exchange data with the spine's registers, sit at their own mean latency from that pin.
``flow/l2f_top/bank_clock.tcl`` finds it in the bank's routed database with its parasitics, at each corner, as the
top drives the pin: from the bank's constraints without their driving cells (the views' file) and with the slew
that the top's tree gives at the banks' clock pins (25 ps at the slow corner and 11 ps at the fast one; flat-04 saw
19 to 28 and 9 to 13 ps). On bank-31 it reads 177.3 ps (slow) and 100.4 ps (fast). Until top-15 it was read with
the constraints' ``BUFx4`` driving cell on the clock port, 190.4 ps at the slow corner against 179.9 ps in flat-04,
and the banks' port registers sat that much earlier than the hook meant.

The hook first delays each bank's clock pin with ``BUFx2`` cells while that leaves the bank's port registers at or
before ``clk``'s mean latency at the slow corner; on bank-31 a cell moves a bank by some 40 ps. Until top-18 a cell
was kept whenever it came nearer the mean, and in top-18 one took ``u_bank1`` from 21.6 ps before the mean to 16.5 ps
after it, with 72.8 ps of slew at the pin, which the flat run saw as 31.9 ps after the mean (``runs/signoff-06.rst``). As a
finer step it then tries one buffer of each size from ``BUFx4f`` to ``BUFx24`` on the pin and keeps the one that
brings the port registers nearest the mean without more slew at the pin than it had, or none where no size comes
nearer. In top-16 ``u_bank0`` took a ``BUFx12f`` (20.3 to 0.7 ps from the mean at placement) and the other three
banks, 8 to 10 ps before the mean, none, since the smallest step would have taken them 10 ps or more past it. In
top-17, whose placement differs after the abstract's change at the pin strip, the tree itself left the four banks'
port registers 1.5 to 4.5 ps past the mean, and no bank takes a cell. In top-19, ``u_bank0`` took a ``BUFx12f``
(14.3 ps before the mean to 2.6 ps after it) and ``u_bank1`` a ``BUFx10`` (21.6 ps before to 0.3 ps after).

``axil_clk`` reaches its pin aligned with ``clk``, and the paths between the two are timed as one synchronous pair
with the 100 ps of pin skew in their uncertainty. Its tree of 59 registers is far shorter than ``clk``'s, so the hook
puts a chain of ``BUFx2`` cells at its root until its mean latency at the slow corner is within one cell of
``clk``'s. Without the chain, every path between the clocks would carry the difference (380 ps) on top of that
uncertainty.

Routing
-------

Signals are routed on M2 to M7, the clock from M4, and nothing but the supply mesh lies above M7. Global routing
repairs setup and hold again on its own estimates, and leaves no edge over its physical tracks. Detailed routing
then lays the wires and the filler cells.

The grid generator trims each M7 strap at its last via. Where that via stands on a bank's thin supply pin at the
bank's lower edge, the via's M7 enclosure overhangs the trimmed end by 11 nm, and the router's checker marks the
strap, which is then not a rectangle. ``flow/l2f_top/strap_ends.tcl`` lengthens such strap ends over their vias
after the grid is built (24 straps).

Repair on the routed layout
---------------------------

The ECO stage (``make eco-top``) repairs the routed database once more, timed as the sign-off times it: the
routed wires extracted by OpenROAD with the cuts' resistance (``flow/cut_rc.tcl``), since the router's own
extraction counts no cut resistance and read the banks' clock pins 10 ps early at the fast corner (top-18), the
constraints read over the built tree, and both corners. The cells that the repair adds or resizes are placed with
every other cell locked, the wires of every net at them are taken up, and these nets are routed again (9,098 of
them in top-18). The filler cells go first and come back after. The hold margin is 10 ps, because the sign-off timed
the input path from ``cmd_data[8]`` to ``u_fill.command_tag[0]`` 2.2 ps worse than this stage's extraction did, and
missed it by 0.75 ps at the fast corner (top-12). The setup margin is 25 ps: with the banks' clock pins trimmed, the
repair after the tree took another course, and in a trial the ECO left the input path from ``cmd_data[5]`` to the
fill unit's command clock gate at 16.3 ps, against 31.7 ps before.

The top's timing of the bank's view meets hold with the bank's real port delays, which are better than its
budgets, so it cannot see a port that asks more of the bank than its budget gives. The budget stage (``make
budgets-top``, ``flow/l2f_top/budgets.tcl``) therefore follows the ECO. It reads the minimum port delays from the
bank's constraints and counts each of the 5,864 bank ports at both corners as the flat run does: an input's
earliest arrival at its driver's output, and for an output the earliest arrival that the top's capture allows,
each from the bank's clock pin arrival plus its port registers' latency (``flow/l2f_top/bank_budgets.tcl``). The
bank's view gives each input pin one lumped load, where the flat run sees the bank's own wire behind the pin, and
on ports with long wires inside the bank the top's driver came out up to 11 ps slower against the lump. A flat run
on the ECO's layout, both corners in functional mode, therefore gives each port a fixed correction, its figure less
the stage's own count. A port whose corrected count lies within 10 ps of its budget gets a ``BUFx2`` on the top's
side of its pin, again until it does not; the stage fails if eight buffers do not bring it there. Only the new
buffers are legalized, and their nets routed. The ports that it buffered and each port's count and correction are
written to ``build/l2f_top/reports/budgets.txt`` and ``budgets_ports.tsv``. In top-19 it buffered 34 ports, and the
flat run on the final layout puts every port of the four instances within its budget at both corners, the closest
request input 10.0 ps and the closest scan input 5.9 ps past its minimum at the fast corner (``runs/top-18.rst``,
``runs/signoff-07.rst``).

Final layout and views
----------------------

The final stage extracts the routed layout and writes the final database, DEF and netlist. The GDS is streamed by
the open tools from the final DEF, with the cells' layouts and the bank's routed GDS, in which the SRAM macros stay
empty cells as the platform allows; the kit has no layout of them. ``flow/l2f_top/gds_pins.py`` draws any part of the
bank's pin shapes that lies only on the pin layer as metal, so that the top's wires, which end inside those pins,
touch metal. The bank's own GDS already draws all 1,538 of its pins (M4 and M6).

The views are written into ``build/l2f_top/views/`` and collected with the bank's by ``make handoff``
(:doc:`handoff`). The abstract gives each supply pin as the whole of its net's M9 straps, on which the chip's bumps
land, and leaves M9 out of its obstructions. The SPEF is OpenROAD's extraction of the final DEF with the cuts'
resistance. Each timing model (slow, fast, typical) is written in a session with only that corner's libraries and
the bank's view of it, over the extracted tree, from the functional constraints without their driving cells.

A timing view written with both corners loaded would take the slow corner's clock-to-output into the fast one, and a
driving cell in the constraints would be counted into every arc, so neither is done.

Floorplan check
---------------

``scripts/check_top_floorplan.tcl`` reads a DEF of any stage and checks the items below. ``make check-top`` runs it
on the latest stage, and ``make check-top-fails`` runs it on a copy of the placed DEF with ``u_bank1`` mirrored,
where it must fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``bank_orientation``
     - four fixed ``l2f_bank`` instances, ``u_bank0`` and ``u_bank2`` ``MY``, ``u_bank1`` and ``u_bank3`` ``R0``
   * - ``channels``
     - north and south bank of each side aligned, at most 12 um apart
   * - ``pin_sides``
     - every signal port in its group, on its edge, within the spine, on M5 or M7
   * - ``routing_layers``
     - the flow's top layer is M7, and no signal wire or pin lies above it
   * - ``scan_chains``
     - 48 chains from ``scan_in[c]`` to ``scan_out[c]``, each through bank c/8's chain for c below 32 with top
       flops on both sides, at most 600 flops counting the bank's, each on one clock, every top scan flop on a chain

Layout figures
--------------

.. image:: images/l2f_top_routed.png
   :width: 420

The picture shows the routed top of run top-20 on bank-31 (``make image-routed-top``). The stages' timing at both
corners up to detailed routing, from the same run (``make report-top report-cts-top report-grt-top
report-route-top``); its ECO stage and sign-off are in ``runs/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - cells
     - cell area (um²)
   * - placement, ideal clocks
     - 71.3
     - 2.0
     - 40,367
     - 6,957
   * - clock tree, placement wires
     - 35.6
     - 5.3
     - 48,583
     - 7,703
   * - global route
     - 24.2
     - 3.7
     - 50,320
     - 7,852
   * - detailed route, extracted
     - 38.8
     - 13.2
     - 54,151
     - 8,177

No stage has a negative setup TNS. The cells include 12,221 registers and 9,262 hold buffers, and fill 23.0% of the
spine's rows. Global routing leaves no edge over its physical tracks (60 tracks over the adjusted capacity on 58
edges), and detailed routing finishes with no marker and 1.00 m of wire. The chains on ``clk`` hold 470 or 471 flops.
The first flop after a bank stands within 8.8 um of the bank's scan pins on chains 0 to 23 and within 18.1 um on
chains 24 to 31.
