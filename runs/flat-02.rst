flat-02: flat timing on top-13 and bank-29
==========================================

``make flat`` ran as part of ``make signoff``, on each level's netlist and SPEF from the sign-off runs of the same
command (top-13 and bank-29), the bank's SPEF read with ``-path`` for each instance, at the slow and fast corners in
the functional and shift modes, one session each.

.. code-block:: text

   slow func   setup all      slack     34.8 ps  cmd_data[6] -> u_fill.u_command_gate.u_cell/ENA  (inside one level, top)
   slow func   setup crossing slack    111.7 ps  u_bank0/response_valid$_SDFF_PP0_/QN -> u_return.middle_tag[2]$_DFF_P_/D  (crosses the boundary, u_bank0, top)
   fast func   hold  all      slack     12.7 ps  u_bank0/input_data[721]$_DFF_P_/QN -> u_bank0/input_data[733]$_DFF_P_/SI  (inside one level, u_bank0)
   fast func   hold  crossing slack     24.5 ps  u_bank1/acknowledge_valid$_SDFF_PP0_/QN -> u_sched.write_data[924]$_DFF_P_/SI  (crosses the boundary, u_bank1, top)

No session has a failing endpoint. 59 drivers at the top carry no parasitics: the unread input ports that the
sign-off configuration lists and 10 tie cells. The 20 dead buffer chains of flat-01 are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - flat-01 (top-10, bank-27)
     - flat-02 (top-13, bank-29)
   * - setup, slow, functional (ps)
     - 69.2
     - 34.8
   * - hold, fast, functional (ps)
     - 4.9
     - 12.7
   * - worst request arrival at a bank (ps, budget 600)
     - 678.6
     - 659.6
   * - port registers, slow: worst from the mean (ps, 30 at most)
     - 56.5
     - 25.3
   * - port registers, fast: worst from the mean (ps, 30 at most)
     - 29.8
     - 18.4

The port-register figures come from ``make targets`` on each flat run. The bank clock pins aligned in top-12 bring
the slow corner within its 30 ps. The budget table is in ``doc/budgets.rst``; the rebudget stays open.
