grade-1100-01: both levels at 0.909 ns as they are
===================================================

The 1,100 MHz grade was first built with the 1,000 MHz part's RTL, layout settings and port budgets in
picoseconds, with only the clock periods changed (``clk`` 909 ps, ``axil_clk`` 1,818 ps), at commit 4def319 with
the grade's files uncommitted: bank-1100-01, top-1100-01 on that bank's views, and the flat run flat-1100-01 on
both final layouts. Each level took about four minutes from synthesis to GDS on 4 threads.

Failing paths by class
----------------------

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Class
     - Count
     - Worst slack (ps)
     - Cause
   * - bank, after the tree (placement wires)
     - input port to the input clock gate's enable (``req_valid`` to ``u_input_clock_gate``)
     - 1
     - −33.6
     - the clock gate is clocked at the root of the tree, 186 ps before the port registers from whose mean
       clock arrival the 600 ps input budget counts
   * - bank, final (extracted)
     - the same path
     - 1
     - −12.3
     - as above; every other endpoint met, the next being ``ack_stream[1]`` at +6.9 ps
   * - top, after the tree
     - command input to the fill unit's command clock gate (``cmd_data[4]`` to ``u_fill.u_command_gate``)
     - 1
     - −15.8
     - the same structure at the top: the gate is clocked early and the command port's 500 ps outside delay
       counts from the mean of the port registers
   * - top, global route
     - hold at a tag-pipeline input register (``u_tp_input.held_data[795]``)
     - 1
     - −6.9 (SS), −8.5 (FF)
     - global-route estimates, repaired by the ECO on the routed layout
   * - top, after the ECO
     - none
     - 0
     - +20.9 setup, +15.5 hold (FF)
     -

The placed top had +62.1 ps of setup at ideal clocks and the routed one +20.9 ps. Nothing failed in the flat run
of both final layouts: setup +19.9 ps at the slow corner (``cmd_data[4]`` to the fill unit's command gate, inside
the top), hold +14.7 ps at the fast corner (a scan path inside ``u_bank2``), and every port of the four instances
within the 1,000 MHz part's budgets at both corners.

Cause and fix
-------------

The grade misses in one place only, the bank's input clock gate, and only against the bank's own budget: in the
flat run its enable comes from ``req_valid``, which reaches the banks by 242.4 ps (``u_bank0``) at the slow corner
against a 600 ps budget. The control fields of the request (valid, operation, line, sector, tag, stream and fill)
arrive by 263.3 ps at most, so the one rebudget of the grade gives them 500 ps. The byte mask (536.9 ps) keeps
600 ps and the write data (598.9 ps) 670 ps.

With that alone the bank closed at +8.7 ps, on the stream acknowledgements (``ack_stream[1]``): their registers
are clocked 56 ps after the mean, and two hold buffers on each output serve the −47 ps hold budget. The top took
the acknowledgements by 244.3 ps in flat-1100-01, so the same rebudget gives them 500 ps as well. The rest keep the
1,000 MHz part's budgets. The closest of them are the response valid output at 576.6 ps against 625 ps, and the
stream acknowledgement's hold at −23.4 ps against −47 ps.

No implementation step had to change: the Vt mix, the spine's bands and the clock tree stay as in the 1,000 MHz
part, and the top's worst path, the command gate's enable, is closed by the flow's repair after the tree and the
ECO.
