Integration notes
=================

Termoli-L2F is delivered as one hard macro, ``l2f_top``, which the GPU places once for each of its 128 L2 slices.
These notes give what the chip must provide at the macro's pins. The port behaviour is in :doc:`interface`, and the
views that make up the delivery are listed in :doc:`handoff`. Figures come from the sign-off run signoff-08
(``runs/signoff-08.rst``).

Outline and pins
----------------

The macro is 349.596 x 392.310 um (137,150 um²). Every signal pin lies on the north or the south edge, on M5 and M7
at the two layers' track pitches, and every supply pin is a vertical M9 strap. The macro's layout uses M1 to M9;
M1 to M8 are obstructed over the whole outline in the abstract, and M9 carries only the supply straps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
   * - tag pipeline (``tp_``)
     - 1,176
     - north
     - M5, M7
   * - fill commands (``cmd_``)
     - 265
     - north
     - M5, M7
   * - AXI4-Lite register port (``axil_``, with ``axil_clk`` and ``axil_rst_n``)
     - 108
     - north
     - M5, M7
   * - ``clk``, ``rst_n``, ``test_mode``
     - 3
     - north
     - M7, M5, M7
   * - scan (``scan_en``, 48 ``scan_in``, 48 ``scan_out``)
     - 97
     - north
     - M5, M7
   * - read return (``rr_``)
     - 266
     - south
     - M5, M7
   * - fill completion (``cmp_``)
     - 17
     - south
     - M5, M7
   * - ``VDD``, ``VSS``
     - 48 and 49 straps, 1.6 um wide
     - whole height
     - M9

The exact pin shapes are in the abstract LEF.

Placement
---------

The macro is signed off as drawn (orientation N). A mirrored or turned copy was not run through the sign-off, and
it would move the M9 straps off the bump pattern below, so every one of the 128 placements uses N. To keep the
macro's vertical tracks (M1, M3, M5, M7 and M9) and the contacted poly pitch on the chip's grid, its origin must lie
on a multiple of 1.728 um in x; for the horizontal tracks and the cell rows, on a multiple of 8.64 um in y. The chip
must route nothing on M1 to M8 over the macro, and on M9 nothing but its own supply straps, which join the macro's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Requirement
   * - ``clk``
     - 1.0 ns
     - core clock
   * - ``axil_clk``
     - 2.0 ns
     - divided from the same source as ``clk``; each rising edge coincides with every second rising edge of ``clk``

The macro times ``clk`` and ``axil_clk`` as one synchronous pair and has no synchronizer between them. Its
constraints allow 100 ps of skew between the two pins, in either direction, on top of the 30 ps (setup) and 8 ps
(hold) of clock uncertainty. The chip must therefore deliver the two clocks to the macro's pins within 100 ps of
each other at every corner. A larger skew can break hold on the paths between the register file and the core
logic, and lowering the frequency does not repair that.

Inside the macro, ``clk`` reaches its port registers 434.2 ps after the pin at the slow corner and 250.3 ps after it
at the fast corner (their mean, which the port budgets count from; ``make targets`` in run signoff-08),
and ``axil_clk`` reaches its registers within one buffer of ``clk``'s mean. The chip balances its own registers at
the macro's ports to that insertion delay. The timing models carry it in
every arc, so a chip-level timer that reads them needs no further latency.

In scan shift mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.

Resets
------

Both resets are active low and synchronous to their own clocks, so the chip releases each by a register on that
clock. ``rst_n`` must be held low for at least 8 ``clk`` cycles, and the unit leaves reset within 4 cycles after
``rst_n`` is sampled high, with ``tp_req_ready`` and ``cmd_ready`` low until then. ``axil_rst_n`` clears the
register file, one ``axil_clk`` edge is enough, and the register file's stream enables are kept through a core
reset. Either reset can be applied alone, in any order; :doc:`interface` gives what each clears.

Port timing
-----------

The macro's port budgets assume that the neighbouring blocks use the rest of each cycle:

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Outside delay
   * - ``tp_``
     - north
     - 400 ps in and out
   * - ``cmd_``
     - north
     - 500 ps in and out
   * - ``axil_``
     - north
     - 1.0 ns in and out, against ``axil_clk``
   * - ``rr_``, ``cmp_``
     - south
     - 450 ps out
   * - resets, scan, test
     - north
     - 500 ps

Delays count from the mean clock arrival at the macro's port registers. Every input goes first to a port buffer,
and every output comes from a buffer, so the pins' loads and drives are those of the timing models.

Scan and test
-------------

The macro has 48 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 31 run through the top's
registers and then through chain *c* mod 8 of bank *c*/8, and chains 32 to 47 through the top's registers alone.
ASAP7's scan flop has only an inverted output, so a chain inverts or not according to its length. Shift is
entered with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns; in functional mode both are 0. The
chains' lengths and polarities are in the scan check's report (``make scan-sim``).

Power
-----

The supplies are ``VDD`` (0.7 V) and ``VSS``, each joined at bump pads on M9: 16 um squares, 49 for each rail on a
50.4 um lattice, the ``VSS`` lattice offset by 25.2 um both ways, each pad centred on one of its rail's M9 straps
and covering three. The macro draws 239.0 mW at the typical corner on the bench's full-rate workload, of which 55.50 mW
for each bank (its eight SRAM macros taken at 3.5 mW each). The 3% static drop is shared: 2.4% for the top and 0.6% for each bank
partition. The chip's own drop, from its bumps to the pads, comes on top of the macro's.

The 1,100 MHz grade
-------------------

The macro's second speed grade runs ``clk`` at 1,100 MHz (909 ps) and ``axil_clk`` at 550 MHz (1,818 ps), and
drops into the same place as the 1,000 MHz part: the same outline, pin map, pin layers, M9 straps and bump
pattern, the same outside delays in picoseconds (the table above), and the same scan chains. Its views come from
``make handoff`` in ``build/handoff/l2f_top_1100/`` and ``build/handoff/l2f_bank_1100/``, under the same cell
names, so a chip uses one part or the other. Figures come from the same sign-off run, signoff-08.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz part
     - 1,100 MHz grade
   * - ``clk`` insertion delay to the port registers, SS / FF
     - 434.2 ps / 250.3 ps
     - 459.5 ps / 258.9 ps
   * - power at the typical corner, full-rate workload
     - 238.99 mW (55.50 mW a bank)
     - 261.44 mW (60.83 mW a bank, its SRAM macros taken at 3.85 mW each)
   * - static drop, own analysis: VDD / VSS / both levels against 3%
     - 1.548% / 2.076% / 2.55%
     - 1.696% / 2.275% / 2.79%

The grade's insertion delay is longer than the 1,000 MHz part's, so a chip that changes grade must balance its
registers at the macro's ports again. Within the grade the bank partition has its own budgets (:doc:`budgets`), and
the same open items apply as below: the sign-off's static drop check at the top (``l2f_top_1100:ir``, 12.77% on
VDD with each bank's current drawn at one column, against the own analysis's 1.696%), the sampled design-rule
windows, and the SRAM macros' estimates.

Revision B
----------

Both parts exist in revision B, in which fences that are ready in the same cycle complete in turn over the streams
and the absent-stream slot, so that a ready fence waits at most ``STREAMS`` cycles (:doc:`interface`, section
"Fences and the completion port"). Revision B of each part is an ECO on that part's revision A layout
(:doc:`eco`): its outline, pins, pin order, bumps, banks, clock tree and every revision A cell's place are those of
revision A, and its views come from ``make handoff`` in ``build/handoff/l2f_top_b/`` and
``build/handoff/l2f_top_1100_b/`` under the same cell names. Its partition is revision A's bank of the same grade
(``build/handoff/l2f_bank/``, ``build/handoff/l2f_bank_1100/``).

What differs at the pins is the completion order and, in shift mode, one chain. The three new registers join chain
20 of the 1,000 MHz part and chain 23 of the grade, which become three flops longer in the top (474 against 471)
and change their polarity: they do not invert, and did in revision A. Every other chain keeps its length and
polarity. The outside delays, budgets, latencies and clocks are unchanged; the port registers' clock arrival and the
power of revision B are in ``runs/signoff-08.rst``.

What stays open
---------------

- The sign-off's static drop check at the top reads about 11.7% on VDD against 2.4%, because it draws each bank's
  current at one column of the bank's M6 pins (``signoff/pending``). The project's own analysis, with the current
  spread along the pins, reads 1.548% on VDD and 2.076% on VSS, and 2.55% for both levels together against 3%.
- The design-rule deck runs on windows that the sign-off draws (280 of 1,400 at the top, 52 of 260 in a bank), not
  on the whole layout. The top's M4 clearance to the banks' wires at their pin edges, where one fault was found,
  is checked over the whole die by ``make strip-clearance``.
- The SRAM macros have an abstract layout and a typical-only timing model, derated by 10% at the slow and fast
  corners, so every path through them, the power and the static drop are estimates.
- The committed constraints source procedures of the sign-off command for the mean clock arrival; the hand-off
  constraints have the reference written out as a register clock pin and need none (:doc:`handoff`).
- Only orientation N is signed off.
