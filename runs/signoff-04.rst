signoff-04: the top with its bank clock pins trimmed and its ports held to the bank's budgets
===========================================================================================

``make signoff`` ran as one command on commit 27c80c5. The bank was unchanged (bank-31, its views as in signoff-03);
the top was built again from its clock tree onwards (top-16) with the changes of that commit:

- The bank's port registers' latency from its clock pin is read as the top drives that pin: from the views'
  constraints, which have no driving cell, with 25 ps of slew at the slow corner and 11 ps at the fast one (the
  top's tree gave 19 to 28 and 9 to 13 ps in flat-04). It reads 177.3 ps (slow) and 100.4 ps (fast), where the
  constraints' ``BUFx4`` driving cell had given 190.4 ps at the slow corner against 179.9 ps in flat-04.
- After the tree, one buffer on each bank's clock pin, of the size that brings the bank's port registers nearest
  ``clk``'s mean latency without more slew at the pin: ``u_bank0`` took a ``BUFx12f`` (20.3 to 0.7 ps from the
  mean at placement), the other three banks none (a buffer would have taken them 10 ps or more past it).
- The ECO checks each of the 5,864 bank ports against the bank's minimum port delays at both corners, as the flat
  run counts them, and buffers the top's side of any port within 5 ps of its budget: five ``u_bank0`` request
  inputs (``req_fill``, ``req_op``, ``req_sector``) took one ``BUFx2`` each, as the final DEF shows (the stage's
  report of this run was not kept). Its setup margin
  is 25 ps, since the repair after the tree took another course and left the input path ``cmd_data[5]`` at 16.3 ps
  in a trial.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   l2f_top 1 SIGNOFF FAIL l2f_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   own-scripts 0 see build/signoff-run/own.log

The top failed on two DRC markers of one rule that stock blocks do not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4793 s
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (128.75, 95.24) in l2f_top, (128.79, 95.24) in l2f_top; stock blocks have none
           note: the deck ran on 280 of the die's 1400 windows; --seed draws others

At that place the top's net to ``u_bank2``'s ``req_data[737]`` steps from the pin's track to the next one through a
via 27 nm outside the bank's edge, and the via's M4 patch ends 36 nm from the end of the bank's own M4 wire of
``req_data[663]``, which starts 37 nm inside the edge. The bank's abstract left M4 open in a 0.5 um strip along
its pin edge, so the router did not see that wire; the deck, which reads the bank's GDS, did. The same could stand
at any of the bank's edges, in windows that the deck did not draw in this run or in earlier ones. Commit dac43bd
keeps the bank's wires of other nets in that strip in the abstract as obstructions (signoff-05).

Otherwise the top passed as before, with ``ir`` open as a fault of the check: setup +28.5 ps at the slow corner,
hold +12.7 ps at the fast corner, 238.9 mW, 52,677 placed cells, clock latency 428 ps, clock skew 34.5 ps and port
skew 18.9 ps. The own scripts passed; the flat run (on this run's netlist and parasitics of both levels):

.. code-block:: text

   slow func   setup all      slack     34.1 ps  cmd_data[5] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   slow func   hold  crossing slack     92.3 ps  u_bank2/response_data[2]$_DFF_P_/QN -> u_return.south_data[2]$_DFF_P_/D  (crosses the boundary, u_bank2, top)
   fast func   hold  all      slack     12.8 ps  u_spine_req.stage_data[85]$_DFF_P_/QN -> u_spine_req.lane[0].stage_line[7]$_DFF_P_/SI  (inside one level, top)
   fast func   hold  crossing slack     34.9 ps  u_spine_req.stage_valid[1]$_DFF_P_/QN -> u_bank3/input_valid$_SDFF_PP0_/D  (crosses the boundary, top, u_bank3)
   PASS port_clocks_slow       8739 registers, insertion delay 422.4 ps at the top's and 411.4 ps at the banks' (mean 415.1 ps), skew 44.9 ps, worst 26.0 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 239.4 ps at the top's and 239.0 ps at the banks' (mean 239.1 ps), skew 25.8 ps, worst 14.0 ps from the mean (30 at most)

Every port group met its budget at both corners in the flat run: ``scan_out`` needed at most 46.3 ps of hold at
the slow corner (``u_bank1`` ``scan_out[7]``, budget 53 ps), where flat-04 had put ``u_bank0``'s ``scan_out[3]`` at
57.0 ps; the closest input at the fast corner arrived 25.8 ps after the bank's reference (``u_bank3``
``req_line[0]``, budget 20 ps).
