top-18: the bank ports' fast-corner budgets, held on the sign-off's extraction and corrected by a flat run
=========================================================================================================

In flat-06, six inputs of ``u_bank2`` arrived 14.9 to 19.3 ps after the bank's reference at the fast corner,
against a 20 ps minimum budget, while the top's ECO had counted them 5.4 ps or more inside it. Three terms of that
count were compared on top-17 (commit dac43bd), with ``scripts/budget_terms.tcl``, in sessions on the top's final
database with the bank's fast view and in flat sessions on both levels' netlists, each on the router's extraction
(``6_final.spef``) and on the sign-off's (``FF.spef``):

.. list-table::
   :header-rows: 1

   * - Session, fast corner
     - ``u_bank2/clk``, mid (ps)
     - ``req_tag[0]`` (ps)
   * - top with the bank's view, router's extraction (as the ECO counted)
     - 131.0
     - 262.2 at the pin
   * - top with the bank's view, sign-off's extraction
     - 141.0
     - 266.2 at the pin, 259.8 at its driver's output
   * - flat, sign-off's extraction (as flat-06)
     - 138.0 (the driver's output)
     - 255.4 (the driver's output)

Clock pin: the router's extraction counts no resistance in the cuts (``tools/README.rst``, Extraction); the
sign-off's sets 17.2 ohm a cut on V1 to V3 down to 6.3 on V8 and V9. OpenROAD's extraction with the same cut
resistances (``flow/cut_rc.tcl``) gave the sign-off's figures to the tenth of a picosecond on every pin compared.
That is 10 ps of the 16 ps error.

Data pin: on a pin inside a net the timer has no point of its own, so the flat run reads a bank input at its
driver's output. The top's count read it at the pin of the bank's view, after the top's wire. The latency term was
not at fault: the bank's port registers lie 99.8 ps after its clock pin at the fast corner on the cut-resistant
extraction, against 99.5 ps in the flat run.

A fault of the ECO script itself came up on the way: the budget step reused the name of the ECO's record of all
cells, so every cell counted as changed and every net (54,681 in top-17) was taken up and routed again after the
budgets had been counted. With the record kept, 9,098 nets are routed again.

With the extraction and the driver's output in place, the count on the final layout still differed from the flat
run's by -34.6 to +15.1 ps at the fast corner (mean -8.9 ps): the bank's view gives each input one lumped
capacitance, where the flat run sees the bank's own wire behind the pin. On ``u_bank1/scan_in[5]`` the top's
``BUFx3`` drives 21.8 fF that lie mostly along a wire inside the bank (133 ps of slew at its far end), and its
output switches 8.2 ps later against the lumped load than against the wire. This is a property of any timing view,
so the count is corrected by the flat run itself.

Fix
---

- Every SPEF that the flow hands on comes from OpenROAD's extraction with the cut resistances: the ECO's timing
  (``5_route_vias.spef``), the bank's views and its port registers' latency (``6_final_vias.spef``), and the
  hand-off SPEF of both levels.
- The ECO keeps its record of the cells, and only new and resized cells are legalized.
- The budgets are held in a stage of their own after the ECO (``flow/l2f_top/budgets.tcl``), on the ECO's routed
  wires as the sign-off extracts them. A flat run on that layout, both corners in functional mode, gives each port
  a correction (flat figure less the stage's count) before any buffer goes in. A port whose corrected count lies
  within 10 ps of its budget gets ``BUFx2`` cells on the top's side until it does not.

Results
-------

Built on commit e71922d's flow (the closing run repeats it on afdeb4b):

.. code-block:: text

   bank_budgets: fast: 5864 ports, 8 without a hold path; the closest is u_bank1/req_data[673], 10.0 ps inside its budget
   bank_budgets: 61 buffers added
   budgets: 61 cells new or moved, 122 nets routed again

Agreement of the stage's corrected count with the flat run on the final layout (``scripts/budget_agreement.py``):

.. code-block:: text

   fast in: 4744 ports, ECO minus flat mean +0.1 ps, from -1.0 (u_bank0/req_data[1000]) to +10.7 (u_bank1/req_data[963])
   fast out: 1112 ports, ECO minus flat mean +0.0 ps, from -0.1 (u_bank3/ack_stream[2]) to +1.1 (u_bank3/ack_valid)
   fast: 0 ports beyond their minimum budget in the flat run

The ports that took no buffer agree within 1 ps. A port whose driver became a new buffer keeps the correction of
its old driver, and the count then read up to 10.9 ps (slow) and 10.7 ps (fast) above the flat run; with a 5 ps
margin one port had ended 8.3 ps above the flat run, so the margin is 10 ps.

.. list-table::
   :header-rows: 1

   * - Flat, fast corner, minimum over the four instances
     - Budget (ps)
     - flat-06 (ps)
     - top-18 (ps)
   * - request inputs
     - 20
     - 14.9 (``u_bank2/req_tag[0]``)
     - 29.7 (``u_bank3/req_data[162]``)
   * - reset, scan and test inputs
     - 20
     - 18.5 (``u_bank2/scan_in[5]``)
     - 25.8 (``u_bank2/scan_in[7]``)

The top's sign-off timing (views, sign-off extraction) read setup +26.8 ps and hold +13.2 ps. Setup came down from
+78.1 ps in top-17 because the top was synthesized again on the bank's new views and took another course: the
worst path, from ``cmd_data[6]`` to the fill unit's command clock gate, stood at 27.0 ps before the ECO, whose
setup margin is 25 ps, so the ECO repaired no setup path.

Not done: the count without the flat run still reads the lumped pin loads, so a top built without the correction
would need a margin of about 16 ps at the fast corner.
