flat-04: flat timing on top-15 and bank-31
==========================================

``make flat`` ran as part of ``make signoff`` (run signoff-03, commit cb374f4), on each level's netlist and SPEF
from the sign-off runs of the same command (top-15 and bank-31), the bank's SPEF read with ``-path`` for each
instance, at the slow and fast corners in the functional and shift modes, one session each.

.. code-block:: text

   slow func   setup all      slack     35.4 ps  cmd_data[5] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   slow func   setup crossing slack    224.4 ps  u_sched.write_data[285]$_DFF_P_/QN -> u_bank0/input_data[285]$_DFF_P_/D  (crosses the boundary, top, u_bank0)
   slow func   hold  all      slack     23.2 ps  tp_req_data[367] -> u_tp_input.held_data[367]$_DFF_P_/D  (inside one level, top)
   slow func   hold  crossing slack     76.5 ps  u_bank0/acknowledge_valid$_SDFF_PP0_/QN -> u_ack_pipe.lane_valid[0]$_DFF_P_/D  (crosses the boundary, u_bank0, top)
   fast func   setup all      slack    226.8 ps  cmd_data[4] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   fast func   setup crossing slack    604.5 ps  u_reset.near_bank_reset$_DFF_P_/QN -> u_bank1/u_input_clock_gate.u_cell/ENA  (crosses the boundary, top, u_bank1)
   fast func   hold  all      slack     12.6 ps  tp_req_data[204] -> u_tp_input.held_data[204]$_DFF_P_/D  (inside one level, top)
   fast func   hold  crossing slack     33.8 ps  u_spine_req.stage_valid[1]$_DFF_P_/QN -> u_bank3/input_valid$_SDFF_PP0_/D  (crosses the boundary, top, u_bank3)

No session has a failing endpoint; in the shift mode the worst hold paths are those of the functional mode. 59
drivers at the top carry no parasitics: the unread input ports that the sign-off configuration lists and the tie
cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-02 (top-13, bank-29)
     - flat-03 (top-14, bank-30)
     - flat-04 (top-15, bank-31)
   * - setup, slow, functional (ps)
     - 34.8
     - 24.0
     - 35.4
   * - hold, fast, functional (ps)
     - 12.7
     - 13.1
     - 12.6
   * - worst request arrival at a bank (ps)
     - 659.6 (budget 600)
     - 595.0 (budget 670 on ``req_data``)
     - 620.8 (budget 670 on ``req_data``)
   * - port registers, slow: worst from the mean (ps, 30 at most)
     - 25.3
     - 41.5
     - 29.3
   * - port registers, fast: worst from the mean (ps, 30 at most)
     - 18.4
     - 19.1
     - 16.6

The port-register figures come from ``make targets`` on each flat run. With the bank's clock root sized again, its
registers take their clock within 23.5 ps of one another in the bank alone (``runs/bank-31.rst``), and the port registers of both levels lie within 29.3 ps
of their mean at the slow corner: the banks' at 405.3 ps on average, the top's that face them at 421.8 ps. The
budget table is in ``doc/budgets.rst``.
