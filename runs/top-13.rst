top-13: the ECO stage in the flow, and the top's own static drop
=================================================================

The top and the bank were rebuilt from a clean build folder by the committed flow: the bank's layout repeats bank-29
exactly (the same final DEF), and the top's flow up to routing repeats top-12 (setup +22.4 ps at the slow corner,
hold +4.6 ps at the fast one on extracted wires). Both levels now also write a typical timing view, each corner in a
session of its own.

The first whole sign-off run of the top on this layout failed ``slack`` on one end:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 483 s
           fail hold/func/FF: -0.000749 ns (at least 0), cmd_data[8] to u_fill.command_tag[0]$_DFF_P_/D;
                1 of 29484 endpoints miss, by 0.000749 ns in all

The ECO stage on the routed database timed the same end at +1.46 ps, 2.2 ps better than the sign-off. The input
delay counts from the mean arrival at the port registers (0.226 ns at the fast corner), while the capturing
register sits behind the command gate's clock at 0.265 ns, so the path has only the input buffer and one hold buffer
to cover 39 ps of skew. The ECO is now a fixed stage between routing and the final stage. It was written to ask
for 5 ps of hold margin, but ran with 10 ps: the bank ECO's margin has the same name and is set first in the
Makefile (found after top-14; the top's margin now has a name of its own, at 10 ps). The run was stopped and started again on the repaired layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - cells
     - cell area (um²)
   * - detailed route, extracted (top-12)
     - 22.4
     - 4.6
     - 49,014
     - 7,798
   * - ECO, extracted, before repair
     - 34.0
     - 1.5
     - 49,014
     - 7,798
   * - ECO, extracted, after repair
     - 33.3
     - 13.2
     - 53,113
     - 8,091

The stage's own timing reads both corners in one session, which is why its setup figure differs from the route
report's. The repair found 300 ends under the margin, resized 1,849 cells and inserted 4,390 hold buffers, and
routed 10,190 nets again with no marker left. The sign-off's ``slack`` and ``electrical`` checks on a trial of the
stage (the same final DEF as this run's) passed: 36 of 36 and 13 of 13 items.

Static drop
-----------

The sign-off's ``ir`` check read 11.6% on VDD at the top of run top-10, with each bank's current drawn from one
column at the bank's centre. ``make ir-top`` solves the grid with each bank's current spread along its M6 pins
(see the top floorplan's power grid section). On the final top-13 database, as ``make signoff`` ran it with the
sign-off's power table of the same layout and the bank's 55.26 mW (the layout before the ECO read the same to
0.01 mV):

.. code-block:: text

   ir_top: PASS, worst static drop 14.47 mV (2.067% of 0.7 V) on VSS with the pins model, limit 2.4%
   VDD: current 340.453 mA, the powers set give 340.453 mA, the table with the banks 340.453 mA; solved in 80 s

.. list-table::
   :header-rows: 1

   * - Model
     - VDD
     - VSS
   * - current along the pins, judged
     - 10.79 mV, 1.54%
     - 14.47 mV, 2.07%
   * - current at the vias onto the pins, judged
     - 6.45 mV, 0.92%
     - 8.07 mV, 1.15%
   * - one column at the bank's centre, as the sign-off draws it
     - 83.79 mV, 11.97%
     - 74.26 mV, 10.61%

The third row lands within 0.4 points of the sign-off's figures on top-10, on the same worst banks, which supports
the reading of the sign-off's model. The worst VSS point is the south end of ``u_bank3``'s lowest VSS pin (347.4,
4.6 um), 47 um below the first row of VSS bumps. ``make ir-top-fails`` shows the check failing on a copy of the VDD
network without the vias onto ``u_bank1``'s pins and on one that feeds that bank from a single strap (72.8%).

The whole sign-off of this layout, in one ``make signoff``, is recorded as signoff-01: the top is SIGNOFF OPEN with
28 checks passing and ``ir`` open (11.613% on VDD in the check's model), setup +32.9 ps at the slow corner and hold
+13.1 ps at the fast one.
