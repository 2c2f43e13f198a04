top-20: revision A's tops laid out again with the line generator that keeps one line per cycle across rows
==========================================================================================================

The line generator left one cycle without a line after every row and at every plane change. After the last line
of a row it spent a cycle in ``STATE_ROW`` loading the next row's line range, byte range and phase and checking its
footprint, because the next row's sums were registered one cycle after each row update. The locked bench's 2D fills
of one-line rows gave ``row_fill_lines_per_kcycle`` 500 against a goal of 1,000; the unit bench
``tests/cases/line_gen_rate.sv`` failed 11 of its 15 cases on that generator, each with one gap a row or plane.

Fix
---

The next row's start, end, phase and counts are summed from the row registers in the cycle that uses them, and the
line position loads the next row at the previous row's last line write. ``STATE_ROW`` is left for the first row
and for a footprint stop, whose timing is unchanged. The registered split sums are gone, so the top has 136
registers fewer (12,221). The locked bench then gives 1,000 and the unit bench passes every case.

The change is in the top's RTL, so both parts' tops were laid out again from synthesis with the committed flow and
settings, unchanged, on the released banks (bank-31 and bank-1100-02, whose layouts the empty build folder rebuilt
from the same files). The 1,000 MHz top is top-20 and the grade's top-1100-03, both at commit c05186f.

Results
-------

Stage figures from ``make report-top report-cts-top report-grt-top report-route-top`` (slow-corner setup WNS,
fast-corner hold WNS, in ps; ``GRADE=1100`` for the grade):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-20 setup
     - top-20 hold
     - top-20 cells
     - top-1100-03 setup
     - top-1100-03 hold
     - top-1100-03 cells
   * - placement
     - 71.3
     - 2.0
     - 40,367
     - 34.7
     - 1.9
     - 41,163
   * - clock tree
     - 35.6
     - 5.3
     - 48,583
     - 25.7
     - 7.2
     - 48,521
   * - global route
     - 24.2
     - 3.7
     - 50,320
     - 13.8
     - 3.8
     - 50,060
   * - detailed route
     - 38.8
     - 13.2
     - 54,151
     - 24.1
     - 14.9
     - 53,614

Global routing ended with 60 (1,000 MHz) and 49 (grade) tracks over the adjusted capacity and no edge short of
physical tracks; detailed routing left no marker on either part.

Sign-off's slack check on the final layouts (``signoff run ... --only slack``), against the released tops:

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS, released
     - Setup at SS, now
     - Hold, released
     - Hold, now
   * - 1,000 MHz (top-19, top-20)
     - +27.3 ps
     - +36.1 ps
     - +13.2 ps
     - +13.2 ps
   * - 1,100 MHz (top-1100-02, top-1100-03)
     - +22.4 ps
     - +21.4 ps
     - +13.8 ps
     - +14.7 ps

The worst setup paths are unchanged in kind: ``cmd_data[4]`` to the command clock gate's enable (1,000 MHz) and to
``u_fill.queue[2].u_queue.ready_reg`` (grade). No path through the line generator's new sums is among them.

Revision B
----------

Revision B's ECO ran on these tops unchanged (``make final-top views-top REV=b``). The change came out at 3 new
registers, 46 endpoints and 408 (401) logic cells with 307 boundary nets; the ECO removed 159 (183) released cells,
and its repair reported setup +25.9 ps (+8.4 ps) and hold +10.8 ps (+14.6 ps) after one round. The sign-off's slack
check then gave +24.5 ps and +10.7 ps for ``l2f_top_b`` and +9.2 ps and +14.7 ps for ``l2f_top_1100_b``, so the
grade's revision B meets setup, which it missed by 13.3 ps on top-1100-02 (``runs/eco-b-1100.rst``). The frozen
tables and ceilings of both revision B configurations were written again from these files.
