bank-30: the bank against the rebudget
======================================

bank-30 is the bank built by the committed flow against the rebudget taken from flat-02 (``doc/budgets.rst``):
``req_data`` arrives at 670 ps, ``rsp_valid`` and ``rsp_tag`` are taken at 625 ps, and ``ack_stream`` and
``scan_out`` hold for 47 and 53 ps; the rest of the budget is unchanged. It was built from an empty build folder
inside ``make signoff`` on commit 6ee9bac, whose bank sign-off finished before the machine stopped during the
top's; the top built on it there repeats the ECO of the earlier build on commit b18199a (3,831 hold buffers). The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup, SS (ps)
     - hold (ps)
     - other
   * - global route
     - +26.1
     - +15.0
     - congestion 635 (553 in bank-29), 78 setup and 391 hold buffers
   * - route
     - +44.6
     - +13.4
     - 0 router markers after five passes (1,242 at the first)
   * - ECO
     - +44.6
     - +13.4
     - 0 cells new, resized or moved

The sign-off command passed the whole run (27 checks; 29 of 30 mutants caught, the survivor being the one that
renames the line index, as before):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 74 s
   PASS  clocks       10 of 10 items passed, 738 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  drc          3 of 3 items passed, 825 s
   SIGNOFF PASS l2f_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-29
     - bank-30
   * - setup, SS (ns)
     - 0.0505
     - 0.0578 (``req_valid`` to the input clock gate's enable)
   * - setup, FF (ns)
     - 0.1885
     - 0.1915
   * - hold, worst (ns)
     - 0.0101 (SS)
     - 0.0086 (FF, ``req_data[367]`` into its port register)
   * - port registers' skew, SS (ns)
     - not recorded
     - 0.0301 (at most 0.05)
   * - drop, VDD
     - 0.474%
     - 0.474%, 3.31 mV (``u_sram4``)
   * - drop, VSS
     - 0.482%
     - 0.439%, 3.07 mV (``u_sram0``)
   * - power, TT
     - 55.26 mW
     - 55.36 mW
   * - placed cells
     - 13,348
     - 13,747
   * - drc markers in rules that stock blocks break
     - 20,079
     - 20,054 (52 of 260 windows)

The bank's worst hold is now at the request data inputs at the fast corner, where the input delay's minimum is
unchanged by the rebudget. The worst setup path is still ``req_valid`` into the input clock gate, which keeps its
600 ps budget for this reason.
