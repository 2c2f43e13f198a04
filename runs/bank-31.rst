bank-31: the bank's clock root sized again after the SRAM clock chains
======================================================================

bank-31 is the bank of commit cb374f4, built from the layout of bank-30 onwards inside ``make signoff`` (run
signoff-03). In bank-30 the four SRAM clock chains, which the stage after the clock tree hangs on the tree's root
net, loaded the root buffer (a BUFx5) to 77 ps at the slow corner, while the input clock gate beside it on the
port's net took 42 ps; after routing the gated input registers took their clock some 38 ps before the others (190
to 214 ps against 238 to 246 ps in the bank alone), and the flat run placed the port registers up to 41.5 ps from
their mean (``runs/signoff-02.rst``). The stage now sizes each repeater on the port's net again once the chains are
in place, to the buffer that gives the registers the smallest spread of clock arrival:

.. code-block:: text

   post_cts: registers' mean clock arrival 211.4
   post_cts: pair 0 clocks through 4 buffers from clknet_0_clk, arrival 250.8
   post_cts: root repeater clkbuf_0_clk sized from BUFx5_ASAP7_75t_R to BUFx12f_ASAP7_75t_R, register arrival spread 52.6 to 15.9

After routing the registers take their clock between 195.0 and 218.5 ps at the slow corner (the gated input
registers at 195 to 217 ps, the output registers at 207 to 215 ps). The flow's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup, SS (ps)
     - hold (ps)
     - other
   * - ECO, before repair
     - +58.7
     - +6.3
     - 0 router markers after routing (1,259 at the first pass)
   * - ECO, after repair
     - +58.7
     - +10.1
     - 12 hold buffers, 24 nets routed again

The sign-off command passed the whole run (27 checks; mutants 29 of 30 and 20 of 20, as before):

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-30
     - bank-31
   * - setup, SS (ns)
     - 0.0578
     - 0.0520 (``req_valid`` to the input clock gate's enable)
   * - setup, FF (ns)
     - 0.1915
     - 0.1893
   * - hold, worst (ns)
     - 0.0086 (FF)
     - 0.0138 (FF, inside the response register's scan chain)
   * - clock skew (ns)
     - 0.0500
     - 0.0218
   * - port registers' skew (ns)
     - 0.0301
     - 0.0140
   * - clock latency (ns)
     - 0.2044
     - 0.1916
   * - drop, VDD / VSS
     - 0.474% / 0.439%
     - 0.474% / 0.439%
   * - power, TT
     - 55.36 mW
     - 55.45 mW
   * - placed cells
     - 13,747
     - 13,728
   * - drc markers in rules that stock blocks break
     - 20,054
     - 20,039 (52 of 260 windows)
