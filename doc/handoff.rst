Hand-off views
==============

The macro ``l2f_top`` and its partition ``l2f_bank`` are handed to chip integration as the views below. ``make
handoff`` collects them from the final databases into ``build/handoff/l2f_top/`` and ``build/handoff/l2f_bank/``,
each with a ``SHA256SUMS`` list, and ``make signoff`` builds them on its way. No view is committed. The 1,100 MHz grade's views
are the same list, from the grade's build, in ``build/handoff/l2f_top_1100/`` and ``build/handoff/l2f_bank_1100/``
under the same cell and file names.

Revision B of each part (:doc:`eco`) hands off its macro alone, in ``build/handoff/l2f_top_b/`` and
``build/handoff/l2f_top_1100_b/``, with the same list of files as the macro below, made by the same targets with
``REV=b`` from the ECO's final layout. Its partition is revision A's bank of the same grade. Against revision A,
the views differ in the completion logic's cells and wires, in the netlist's completion order, and in one scan
chain (20 in the 1,000 MHz part, 23 in the grade), which is three flops longer and no longer inverts
(:doc:`integration`, Revision B); the pins, the abstract's outline and
obstructions, the constraints and the timing models' arcs are those of revision A, with the ECO's timing.

Figures that rest on the SRAM macros' abstract or on their typical-only timing model are estimates: every timing
arc through an SRAM macro, the power, and the static drop.

The macro
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``l2f_top.gds``
     - the assembled layout, with the four banks' GDS merged in and their pin shapes drawn as metal
     - ``make final-top``
   * - ``l2f_top.lef``
     - abstract: pins on M5 and M7 at the north and south edges, each supply pin as the whole of its net's M9
       straps, and obstructions over M1 to M8 and the implant layers
     - ``make views-top``
   * - ``l2f_top_ss.lib``, ``l2f_top_ff.lib``, ``l2f_top_tt.lib``
     - timing models at the slow, fast and typical corners, each written in a session with that corner alone, from
       the functional constraints without their driving cells, over the extracted final layout
     - ``make views-top``
   * - ``l2f_top.v``
     - final netlist, without physical-only cells
     - ``make final-top``
   * - ``l2f_top.spef``
     - parasitics of the final layout, extracted with the cuts' resistance as the sign-off extracts them
     - ``make views-top``
   * - ``l2f_top.sdc``, ``l2f_top_shift.sdc``
     - constraints of the functional and the scan shift mode, written on the final layout with each port budget's
       reference resolved to the register clock pin that it names there
     - ``make handoff``, from the files under ``constraints/``

The kit has one set of extraction rules, and the sign-off's extractions at the slow, fast and typical corners are
the same file, so one SPEF serves every corner.

The committed constraints take their port budgets from the mean clock arrival at the port registers through
procedures of the sign-off command. The hand-off constraints need none: each is the committed file with that call
replaced by the register clock pin that it returns on the final layout with the slow and fast corners loaded
(``set core {-clock clk -reference_pin {...}}``), and with the clocks propagated as the procedures set them. The
own check ``make handoff-sdc`` times every port of the final layout at SS and at FF, one corner a session, and
fails unless the hand-off file gives each port's setup and hold slack within 0.01 ps of the committed file read
with both corners. On the 1,000 MHz part all four files (both levels, both modes) agreed to 0.0000 ps, and
``make handoff-sdc-fails`` shows the check failing on a file whose reference is another register's clock pin.
``make handoff-sdc-l2f_top-register-fails`` shows it failing on the top's functional file with its ``axil_clk``
reference moved.
Read with one corner alone, the committed file picks that corner's own nearest register, and port slacks then
differ by up to 3.0 ps in the bank (``make handoff-sdc-alone``); a chip timer should load the hand-off files with
both corners, or read the reference pin as given.

The check's sessions read the kit's SEQ libraries from copies that the rules write to ``build/handoff_sdc/liberty/``
and never commit. In each copy the ICG cells' ``CLK`` to ``GCLK`` fall arc for ``(ENA) + (!ENA * SE)`` has lost its
``when`` line, as in the libraries that the sign-off's timer reads. With the kit's files the timer disables the
cells' unconditional rise arc whenever that condition holds, which it does in shift mode with ``SE`` at 1, and the
registers behind every clock gate get no active edge. The copy fails unless exactly that line is gone from all ten
ICG cells of the file. With the copies the shift files were checked again on the 1,000 MHz part's layouts. They
agree to 0.0000 ps on 1,464 of the bank's ports and 1,875 of the top's, all 96 scan ports included, where the kit's
libraries left 280 and 376, and their references fall on the same registers as the functional files' references
(``runs/review-1.1-findings.rst``).

The partition
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``l2f_bank.gds``
     - the partition's layout, with its SRAM macros as empty cells as the platform provides them
     - ``make final-bank``
   * - ``l2f_bank.lef``
     - abstract: every third M6 track over the partition stays free for the top, and the partition's own wires at
       its pin edge stand as obstructions
     - ``make views-bank``
   * - ``l2f_bank_ss.lib``, ``l2f_bank_ff.lib``, ``l2f_bank_tt.lib``
     - timing models, one session a corner, from the constraints without their driving cells
     - ``make views-bank``
   * - ``l2f_bank.v``
     - final netlist
     - ``make final-bank``
   * - ``l2f_bank.spef``
     - parasitics of the final layout, with the cuts' resistance
     - ``make views-bank``
   * - ``l2f_bank.sdc``, ``l2f_bank_shift.sdc``
     - the partition's constraints with the final budgets, in both modes, with the reference resolved as above
     - ``make handoff``, from the files under ``constraints/``

The partition's budgets, their derivation, the one rebudget and the final table against the flat run are in
:doc:`budgets`.
