flat-06: flat timing on top-17 and bank-31
==========================================

``make flat`` ran as part of ``make signoff`` (run signoff-05, started on commit dac43bd), on each level's netlist
and SPEF from the sign-off runs of the same command (top-17 and bank-31), the bank's SPEF read with ``-path`` for
each instance, at the slow and fast corners in the functional and shift modes, one session each.

.. code-block:: text

   slow func   setup all      slack     81.8 ps  cmd_data[4] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   slow func   hold  all      slack     26.9 ps  u_sched.write_data[16]$_DFF_P_/QN -> u_spine_req.lane[0].stage_line[1]$_DFF_P_/SI  (inside one level, top)
   slow func   hold  crossing slack     85.9 ps  u_sched.request_valid[0]$_DFF_P_/QN -> u_bank0/input_valid$_SDFF_PP0_/D  (crosses the boundary, top, u_bank0)
   fast func   setup all      slack    246.1 ps  cmd_data[4] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   fast func   hold  all      slack     11.1 ps  u_spine_req.lane[0].stage_stream[0]$_DFF_P_/QN -> u_sched.write_data[87]$_DFF_P_/SI  (inside one level, top)
   fast func   hold  crossing slack     33.1 ps  u_return.middle_data[6]$_DFF_P_/QN -> u_bank2/sector_valid[338]$_SDFF_PP0_/SI  (crosses the boundary, top, u_bank2)

No session has a failing endpoint; in the shift mode the worst hold paths are those of the functional mode. flat-05
is the flat run of signoff-04 (top-16 on the former abstract, ``runs/signoff-04.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-04 (top-15)
     - flat-05 (top-16)
     - flat-06 (top-17)
   * - setup, slow, functional (ps)
     - 35.4
     - 34.1
     - 81.8
   * - hold, fast, functional (ps)
     - 12.6
     - 12.8
     - 11.1
   * - port registers, slow: worst from the mean (ps, 30 at most)
     - 29.3
     - 26.0
     - 18.0
   * - port registers, fast: worst from the mean (ps, 30 at most)
     - 16.6
     - 14.0
     - 17.8
   * - ports beyond their budget, slow
     - 1 (``u_bank0`` ``scan_out[3]``, 57.0 ps of hold against 53)
     - 0
     - 0
   * - ports beyond their budget, fast
     - 0
     - 0
     - 6 (``u_bank2`` inputs, 14.9 to 19.3 ps against 20)

The port-register figures come from ``make targets`` on each flat run. In top-17 the banks' port registers take
their clock 406.7 ps after the clock pin on average at the slow corner and the top's that face them 408.4 ps (405.3
and 421.8 ps in flat-04), since the top now aligns the banks with a latency read as its tree drives their clock pins.

At the fast corner six inputs of ``u_bank2`` arrive earlier than the bank's budget of 20 ps allows:
``req_tag[0]`` at 14.9 ps, ``req_tag[3]`` 15.7, ``req_stream[2]`` 16.3, ``req_tag[1]`` 17.3, ``scan_in[5]``
18.5 and ``req_tag[2]`` 19.3 ps. The top's ECO holds each port to its budget at both corners, but its own count
read the closest port 5.4 ps inside at the fast corner, some 10 ps more than this run finds. A session on top-17's
final database with the flow's extraction and the bank's fast view, as the ECO times it, puts ``u_bank2``'s clock pin
at 131.0 ps (mean of early and late) and ``req_tag[0]`` at 262.2 ps, which counts 30.8 ps with the bank's latency of
100.4 ps; this run puts the pin at 138.0 ps, ``req_tag[0]`` at 255.4 ps and the bank's port registers 102.5 ps after
the pin, 14.9 ps. Each of the three terms leans the same way; whether the bank's view loads the clock and input pins
otherwise than the bank's netlist does, or the two extractions differ, is not yet separated. The flat run still closes across ``u_bank2``'s ports with
33.1 ps of hold slack at the fast corner. The excess stands in ``signoff/pending``. The budget table at the slow
corner is in ``doc/budgets.rst``.
