flat-03: flat timing on top-14 and bank-30
==========================================

``make flat`` ran as part of ``make signoff`` (run signoff-02, commit f105ea1), on each level's netlist and SPEF
from the sign-off runs of the same command (top-14 and bank-30), the bank's SPEF read with ``-path`` for each
instance, at the slow and fast corners in the functional and shift modes, one session each. It is the flat run
after the rebudget.

.. code-block:: text

   slow func   setup all      slack     24.0 ps  cmd_data[5] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   slow func   setup crossing slack    112.2 ps  u_bank1/response_valid$_SDFF_PP0_/QN -> u_return.middle_data[252]$_DFF_P_/D  (crosses the boundary, u_bank1, top)
   slow func   hold  all      slack     29.5 ps  u_spine_req.stage_data[128]$_DFF_P_/QN -> u_cmp_pipe.middle_valid$_DFF_P_/SI  (inside one level, top)
   slow func   hold  crossing slack     59.1 ps  u_sched.lane[1].request_op[0]$_DFF_P_/QN -> u_bank1/input_op[0]$_DFF_P_/D  (crosses the boundary, top, u_bank1)
   fast func   setup all      slack    225.0 ps  cmd_data[5] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   fast func   hold  all      slack     13.1 ps  u_bank1/response_data[94]$_DFF_P_/QN -> u_bank1/response_data[71]$_DFF_P_/SI  (inside one level, u_bank1)
   fast func   hold  crossing slack     19.6 ps  u_sched.lane[1].request_op[0]$_DFF_P_/QN -> u_bank1/input_op[0]$_DFF_P_/D  (crosses the boundary, top, u_bank1)

No session has a failing endpoint; the shift mode's worst hold paths are those of the functional mode. 57 drivers
at the top carry no parasitics: the unread input ports that the sign-off configuration lists and the tie cells.
The worst setup path is the one that the top's sign-off reports at +32.8 ps; the flat run, with the bank's clock
pins as the bank's own SPEF loads them, times it 8.8 ps lower.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-02 (top-13, bank-29)
     - flat-03 (top-14, bank-30)
   * - setup, slow, functional (ps)
     - 34.8
     - 24.0
   * - hold, fast, functional (ps)
     - 12.7
     - 13.1
   * - worst request arrival at a bank (ps)
     - 659.6 (budget 600)
     - 595.0 (budget 670 on ``req_data``)
   * - port registers, slow: worst from the mean (ps, 30 at most)
     - 25.3
     - 41.5
   * - port registers, fast: worst from the mean (ps, 30 at most)
     - 18.4
     - 19.1

The port-register figures come from ``make targets``. The slow corner's miss lies inside the bank: its gated input
registers take their clock at about 441 ps and its output registers at about 482 ps, while the top's registers
facing the banks lie at 435 to 460 ps (``runs/signoff-02.rst``). The budget table is in ``doc/budgets.rst``.
