Hand-off views
==============

The macro ``l2f_top`` and its partition ``l2f_bank`` are handed to chip integration as the views below. ``make
handoff`` collects them from the final databases into ``build/handoff/l2f_top/`` and ``build/handoff/l2f_bank/``,
each with a ``SHA256SUMS`` list, and ``make signoff`` builds them on its way. No view is committed. The 1,100 MHz grade's views
are the same list, from the grade's build, in ``build/handoff/l2f_top_1100/`` and ``build/handoff/l2f_bank_1100/``
under the same cell and file names.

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
Read with one corner alone, the committed file picks that corner's own nearest register, and port slacks then
differ by up to 3.0 ps in the bank (``make handoff-sdc-alone``); a chip timer should load the hand-off files with
both corners, or read the reference pin as given.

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
