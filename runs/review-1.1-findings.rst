review-1.1-findings: four findings on release 1.1
=================================================

Four findings on release 1.1 (``runs/release-1.1.rst``) were checked against the build folder of that release and
the sign-off run's own timing folders. The build folders were read and not changed. The hand-off check's new bad
input ran in a scratch build folder that links the 1,000 MHz part's final layouts, from an export of commit 56797a4
with the changed ``handoff_sdc.mk``. The probes of the timer ran in OpenROAD on the final DEF and SPEF of each level
through ``scripts/sdc_session.tcl``, one corner a session, as the hand-off check loads them.

The build folder holds the hand-off check's port slacks of the 1,000 MHz part only (for the grade it holds the
references and resolve logs). The grade's listings were read from the release run's own build folder, which holds
all four levels.

A wrong axil_clk reference
--------------------------

The top's functional constraints time the register port (``axil_*`` and scan chain 47) from the ``axil_clk``
reference, ``$register``, which ``handoff-sdc-fails`` never moved. The new target
``handoff-sdc-l2f_top-register-fails`` (``handoff-sdc-l2f_top_1100-register-fails`` with ``GRADE=1100``) takes the
hand-off file of the top's functional mode and moves ``$register`` to the ``axil_clk`` register clock pin farthest
from it, then times the ports at SS and compares them with the committed file. ``handoff_sdc_fails`` now takes the
reference's variable name and the folder of the bad case, and the first reference with ``bad/`` stays the default.
The new target is part of ``handoff-sdc-fails``, which is called from no other makefile, so no line is needed in
``Makefile`` or ``signoff_own.mk``.

The ``axil_clk`` tree has 59 registers and 0.7 ps of skew, so the farthest register is 0.66 ps from the reference.
That is still 66 times the check's tolerance.

.. code-block:: text

   set register {-clock axil_clk -reference_pin {u_regfile.read_data[8]$_DFFE_PP_/CLK}}
   u_regfile.read_data[8]$_DFFE_PP_/CLK is 0.6631 ps from u_regfile.data_bits[3]$_DFFE_PP_/CLK
   l2f_top far register reference slow: FAIL, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.6634 ps (scan_out[47] setup), 144 beyond 0.01 ps

It fails for the right reason. The 144 slacks beyond the tolerance are exactly the setup and hold slacks of the 72
ports timed from ``$register`` (``axil_*``, ``scan_in[47]`` and ``scan_out[47]``), each moved by 0.52 to 0.66 ps,
and no port timed from ``clk`` moved at all (largest difference 0.0000 ps). The target exited 0 after 379 s.

The good check on the same layout still passes, and the first reference's bad input still fails as in release 1.1
after the change to ``handoff_sdc_fails`` (666 s and 358 s, both exiting 0):

.. code-block:: text

   l2f_top slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   u_fill.command_value[32]$_DFF_P_/CLK is 19.6504 ps from u_tp_input.held_data[1006]$_DFF_P_/CLK
   l2f_top far reference slow: FAIL, 1875 ports with a constrained path, 3750 slacks in both, largest difference 19.6506 ps (tp_req_data[81] setup), 3606 beyond 0.01 ps

Commands, in the export with ``B`` a scratch build folder that links ``l2f_top`` and ``l2f_bank`` of the build
folder and writes its own ``handoff_sdc`` (``-o`` keeps make from looking past the final layout and the bank's
views):

.. code-block:: text

   make BUILD=$B THREADS=4 -o $B/l2f_top/6_final.def -o $B/l2f_top/6_final_vias.spef \
     -o $B/l2f_bank/views/l2f_bank.lef -o $B/l2f_bank/views/l2f_bank_slow.lib -o $B/l2f_bank/views/l2f_bank_fast.lib \
     handoff-sdc-l2f_top-register-fails handoff-sdc-l2f_top handoff-sdc-l2f_top-fails

The resolve step ran again in the scratch folder, and its hand-off file and ``references.tsv`` equal those of the
build folder. The committed file's slacks with both corners (``committed_both.tsv``) were copied from the build
folder's check of the same layout, because that session ran at about 100 ports a minute on one thread and was
stopped in a first attempt (one thread a session, two at once). The constraints and scripts are unchanged since
0595ed9, so the copy is what the session would write.

The bad input was not run on the grade. The top's shift file also takes an ``axil_clk`` reference, which no bad
input moves yet.

The bank's registers in shift mode
----------------------------------

The 1,176 register clock pins without a rising arrival are exactly the flops behind the bank's input clock gate
(``u_input_clock_gate.u_cell``, an ``ICGx1_ASAP7_75t_L``). Their clock is not inverted. The gate passes only the
clock's falling transition, so the flops see no active edge at all. In the kit's Liberty the gate's arcs from
``CLK`` to ``GCLK`` are split three ways: two fall arcs, one with the condition ``(ENA) + (!ENA * SE)`` and one with
``(!ENA * !SE)``, and the only rise arc, which has no condition. The timer treats an arc without a condition beside
conditional ones as their default and disables it whenever one of the conditional arcs is true under the constants.
The shift constraints set ``test_mode``, and so ``SE``, to 1, which makes the first condition true and removes the
rise arc. In functional mode ``SE`` is 0 and ``ENA`` is not constant, no condition is decided, and the rise arc
stays.

.. code-block:: text

   probe: 2497 register clock pins on the rising clk, 1176 without a rising arrival: SDFHx1_ASAP7_75t_L 1176
   probe: icg CLK logic X rise 17.326082 fall 5016.060059
   probe: icg SE logic 1 rise -INF fall -INF
   probe: icg GCLK logic X rise -INF fall 5044.471191
   probe: 1176 endpoints behind GCLK, 1176 of them without a rising arrival
   u_input_clock_gate.u_cell CLK GCLK constant SE=1          (report_disabled_edges)

The sign-off's timer does not see this. Its session reads its own copies of the nine SEQ libraries
(``build/signoff/l2f_bank/liberty/``), in which the first fall arc of each of the ten ICG cells has lost its
``when`` line, so no conditional arc is true in shift mode and the rise arc stays. In its shift-mode timing data at
SS (``timing/shift/SS/sta.tsv``) every one of the 2,497 register rows is clocked at the rising edge, and the 2,489
flops have latencies of 177.7 to 199.5 ps, with a mean of 191.6 ps as in functional mode. The sign-off's shift
timing of those registers is therefore right. The probe run with those copies found no register clock pin without a
rising arrival.

The hand-off check's timing of them is not. In its sessions the 1,176 gated flops are untimed in shift mode, so the
scan chains that begin or end behind the gate give their ports no constrained path. Both files of the check are read
in the same way, so the check passes, but it compares fewer ports than the sign-off times.

.. list-table::
   :header-rows: 1

   * - Bank, shift mode, SS
     - Kit's Liberty (hand-off check)
     - Sign-off's Liberty copies
   * - register clock pins with a rising arrival
     - 1,321 of 2,497
     - 2,497 of 2,497
   * - ports with a constrained path
     - 280
     - 1,464 (the sign-off times 1,464)
   * - scan ports with a constrained path
     - 8 (chains 0 to 3)
     - 16

The mean clock arrival that picks the reference is also taken over the ungated registers alone. The bank's tree is
the same in both modes, and the sign-off picks one register at SS in both (``input_data[289]``, 191.6 ps), but the
hand-off sessions pick ``response_valid`` in functional mode and ``sector_valid[301]`` in shift mode. The hand-off
shift files therefore name a register 3.3 ps after the sign-off's mean at SS in the bank (``sector_valid[301]`` at
195.0 ps against 191.6 ps) and 3.8 ps before it at the top (``u_return.middle_data[155]`` at 406.3 ps against 410.1
ps). In functional mode the hand-off references lie within 0.7 ps of the sign-off's mean. Against the 5,000 ps shift
budgets this costs nothing, but the check does not show it.

The fix reads the SEQ libraries with the ICG cells' conditional ``CLK`` to ``GCLK`` fall arc made unconditional,
which is the edit in the sign-off's copies. The constraints are right as they are, because ``test_mode`` is 1 in
shift. The section on the Liberty copies below gives the change and the new figures.

375 against 376 ports at the top in shift mode
----------------------------------------------

Three ports differ, not one. The 1,000 MHz part has a constrained path at ``scan_in[10]`` and ``scan_out[45]`` and
none at ``scan_in[11]``, and the grade has one at ``scan_in[11]`` and none at the other two. In both parts the other
45 scan inputs and 45 scan outputs have no constrained path in the hand-off check, because the top's 30 clock gates
drop the rising clock in shift mode as the bank's does. A scan port is timed only when the register at its end of
the chain hangs on an ungated branch of the tree. The top's chains are stitched by location, so the two parts'
placements put different registers at the chain ends.

.. list-table::
   :header-rows: 1

   * - Port
     - 1,000 MHz part
     - 1,100 MHz grade
   * - ``scan_in[10]``
     - ``u_sched.request_valid[0]``, ungated, timed
     - ``u_sched.lane[0].request_line[3]``, behind ``u_sched.lane[0].u_request_gate``, none
   * - ``scan_in[11]``
     - ``u_fill.command_address[7]``, behind ``u_fill.u_command_gate``, none
     - ``u_sched.request_valid[0]``, ungated, timed
   * - ``scan_out[45]``
     - ``u_sched.request_valid[1]``, ungated, timed
     - ``u_sched.lane[1].request_fill``, behind ``u_sched.lane[1].u_request_gate``, none
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``u_regfile`` on ``axil_clk``, timed
     - ``u_regfile`` on ``axil_clk``, timed

The port slacks come from ``committed_both.tsv`` of ``l2f_top/reports/l2f_top_shift`` and
``l2f_top_1100/reports/l2f_top_shift`` in the hand-off check's folders, the chain ends from a probe on each part's
final layout, and the gates from the final netlists. The sign-off's shift timing times all 96 scan ports of the top
in both parts, for example ``scan_in[11]`` at +4,688.6 ps setup in the 1,000 MHz part. The Liberty copies below fix
the top as well.

The grade's insertion delay
---------------------------

The figures of 407.5 ps and 456.7 ps are the top's ``port_clocks_slow`` target, the mean clock arrival from the
top's ``clk`` pin at the port registers of both levels in the flat run at SS (``runs/signoff-1100-01.rst``). The
difference starts in the bank. In the grade's bank the clock tree's root buffer ``clkbuf_0_clk`` was placed 21 um
further west (x = 12.0 um against 33.2 um), next to the input clock gate, which placement also moved west. The SRAM
clock chains of ``flow/l2f_bank/post_cts.tcl`` start at the root's net, so the two north pairs took one more
``BUFx16f`` each and clock 33 ps later. The north outer pair's SRAMs are the bank's latest clock sinks (``u_sram0``
heads the latency report of both banks' tree logs), and they set the view's ``max_clock_tree_path``. The top's tree
builder balances each bank's clock pin against that insertion delay (258.3 ps at the largest slew in the 1,000 MHz
part, as ``flow/l2f_top/post_cts.tcl`` notes, and 307.4 ps in the grade), so the whole ``clk`` tree of the grade's
top was built 37 to 43 ps taller (its latest sink and its mean). The bank's port registers (165.0 ps inside the
bank, against 175.6 ps) then stood 61 to 66 ps before the new mean, and the top's post-tree step gave each bank pin
two ``BUFx2`` and two banks a smaller trim buffer to bring them up to it. The trim step and the repair follow the
taller tree and did not cause it.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - 1,000 MHz part
     - 1,100 MHz grade
     - Source
   * - bank root buffer, place and size
     - x = 33.2 um, ``BUFx12f``
     - x = 12.0 um, ``BUFx10``
     - ``6_final.def`` of each bank
   * - SRAM chain buffers, pairs 0 to 3
     - 4, 3, 3, 2
     - 5, 4, 3, 2
     - bank ``4_1_cts.log``
   * - SRAM pair 0 arrival at placement
     - 250.8 ps
     - 284.1 ps
     - bank ``4_1_cts.log``
   * - bank registers' mean arrival at placement
     - 211.4 ps
     - 198.1 ps
     - bank ``4_1_cts.log``
   * - bank view ``max_clock_tree_path`` at 40 ps slew
     - 216.6 ps
     - 252.3 ps
     - ``views/l2f_bank_slow.lib``
   * - bank port registers' latency inside the bank
     - 175.6 ps
     - 165.0 ps
     - top ``bank_clock.txt``
   * - top ``clk`` tree: levels, buffers, leaf buffers
     - 10, 659, 518
     - 10, 587, 458
     - top ``4_1_cts.log``
   * - top ``clk`` tree latency, least to most
     - 215.0 to 440.5 ps
     - 223.9 to 477.5 ps
     - top ``4_1_cts.log``
   * - ``clk`` mean latency after the tree
     - 408.8 ps
     - 452.0 ps
     - top ``4_1_cts.log``
   * - delay buffers on the bank pins
     - none
     - 2 ``BUFx2`` on each bank
     - top ``4_1_cts.log``
   * - trim buffers
     - ``BUFx12f`` on ``u_bank0``, ``BUFx10`` on ``u_bank1``
     - ``BUFx6f`` on ``u_bank0`` and ``u_bank1``
     - top ``4_1_cts.log``
   * - ``axil_clk`` root ``BUFx2``
     - 14
     - 16
     - top ``4_1_cts.log``
   * - port registers, top's and banks' (mean)
     - 408.8 and 406.9 ps (407.5 ps)
     - 454.0 and 458.0 ps (456.7 ps)
     - flat run ``port_clocks.tsv``

The taller tree costs margin in one place that the reports show. The worst setup path of both tops runs from a
command input to the fill unit's command clock gate, whose clock sits near the root while the input is timed from
the reference register. In the sign-off's SS report the gate is clocked 158.7 ps before the reference in the 1,000
MHz part (282.3 ps against 441.0 ps) and 168.3 ps before it in the grade (322.7 ps against 491.0 ps). The 9.6 ps is
slack that the taller tree takes from this path. The path still meets by +22.4 ps (+27.3 ps in the 1,000 MHz part).
The port registers' skew (29.8 ps against 31.9 ps) and the top's hold (+13.8 ps against +13.2 ps) lost nothing.
Nothing was changed, because a fix means a new layout and sign-off of both grade levels. Should it be wanted, the
SRAM chains could start at a fixed point of the logic band instead of the root buffer's place, or the top could
balance the bank pins against the bank's port registers (``L2F_BANK_CLOCK``) rather than its latest sink.

The Liberty copies
------------------

The hand-off sessions now read the six SEQ libraries of the slow and fast corners from copies in
``build/handoff_sdc/liberty/``, written by a rule of ``handoff_sdc.mk`` and never committed. The rule drops the
``when`` line of the arc with ``sdf_cond : "(ENA) | (~ENA & SE)"`` in each ICG cell, then compares the copy with the
kit's file, and fails unless the kit's file has ten ICG cells and the only difference is that line, removed ten
times. Apart from the blank lines that the sign-off's copies keep in its place, the six copies equal the sign-off's.
``handoff_sdc_libs`` puts the copies in place of the SEQ files of ``SLOW_LIBS`` and ``FAST_LIBS`` in the rules of
both levels, and every session rule has its copies as prerequisites, so the build folder's hand-off results will all
be made again on the next run. The comment in ``scripts/resolve_sdc.tcl`` now gives the disabled rise arc as the
reason a register clock pin can lack a rising arrival.

The rule failed on a bad input, the LVT SS file with one of the ten lines already removed and given as the kit
(``LIB_DIR``), and wrote no copy:

.. code-block:: text

         9 <         when : "(ENA) + (!ENA * SE)";
   make: *** [handoff_sdc.mk:24: .../handoff_sdc/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib] Error 1

The shift cases of both levels and the bank's functional case then ran on the 1,000 MHz part in a second scratch
build folder that links ``l2f_bank`` and ``l2f_top`` of the build folder, from the working tree on 56797a4 with
the changed files. Two sessions ran at once with two threads each, and the command exited 0 after 27 minutes:

.. code-block:: text

   make BUILD=$B THREADS=2 -j2 -o $B/l2f_top/6_final.def -o $B/l2f_top/6_final_vias.spef \
     -o $B/l2f_bank/6_final.def -o $B/l2f_bank/6_final_vias.spef -o $B/l2f_bank/views/l2f_bank.lef \
     -o $B/l2f_bank/views/l2f_bank_slow.lib -o $B/l2f_bank/views/l2f_bank_fast.lib \
     handoff-sdc-l2f_bank_shift handoff-sdc-l2f_top_shift handoff-sdc-l2f_bank

.. code-block:: text

   l2f_bank_shift slow: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank_shift fast: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_bank slow: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank fast: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps

The bank's shift file now compares the 1,464 ports that the sign-off times, and the top's compares 1,875 ports
with all 96 scan ports (``scan_en`` is a constant). The shift references moved to the registers that the
functional files name, close to the sign-off's mean. The arrivals are the sign-off's at SS in shift mode
(``timing/shift/SS/sta.tsv``). The top's ``axil_clk`` reference did not move.

.. list-table::
   :header-rows: 1

   * - 1,000 MHz part, shift mode
     - Kit's Liberty (release 1.1)
     - Liberty copies
   * - bank ports with a constrained path, of them scan ports
     - 280, 8
     - 1,464, 16
   * - bank reference (arrival at SS)
     - ``sector_valid[301]`` (195.0 ps)
     - ``response_valid`` (190.9 ps)
   * - bank reference against the sign-off's 191.6 ps
     - +3.3 ps
     - -0.7 ps
   * - top ports with a constrained path, of them scan ports
     - 376, 4
     - 1,875, 96
   * - top ``clk`` reference (arrival at SS)
     - ``u_return.middle_data[155]`` (406.3 ps)
     - ``u_tp_input.held_data[1006]`` (410.1 ps)
   * - top ``clk`` reference against the sign-off's 410.05 ps
     - -3.8 ps
     - +0.1 ps
   * - check, both levels, SS and FF
     - PASS, 0.0000 ps
     - PASS, 0.0000 ps

The committed file's slacks of the ports timed before moved with the reference, by up to 5.1 ps in the bank and 5.8
ps at the top. Five hold slacks at the top moved further: those of ``cmd_data[1]`` and ``cmd_data[6]`` at both
corners (174.8 to 84.6 ps and 135.0 to 75.8 ps at SS) and that of ``tp_req_ready`` at SS (167.6 to 159.3 ps). Their
new shortest paths were not traced. A move of that size is not the reference's, so they presumably end at registers
behind a clock gate that were untimed before. The worst shift-mode port slacks at SS are +4,643.6 ps setup and +20.5
ps hold in the bank, and +4,527.5 ps setup and +23.9 ps hold at the top.

In the bank's functional case the hand-off file, ``references.tsv`` and all three port-slack files equal those of
the build folder byte for byte, so the copies change nothing there.

Probes
------

The probes were scratch scripts, not kept. Each loaded one level and corner through ``scripts/sdc_session.tcl`` and
read that mode's hand-off file, on one thread, for example the bank in shift mode at SS:

.. code-block:: text

   DEF_FILE=build/l2f_bank/6_final.def SPEF_FILE=build/l2f_bank/6_final_vias.spef SESSION_CORNERS=slow \
     SDC_FILE=build/handoff_sdc/l2f_bank/l2f_bank_shift.sdc MACRO_LEFS=... SLOW_LIBS=... PLATFORM_DIR=... \
     openroad -exit -no_init -threads 1 probe.tcl

The first probe counted the pins of ``all_registers -rise_clock clk -edge_triggered -clock_pins`` without a
``arrival_max_rise``, and printed the clock gate's logic values and arrivals and the fanout of its ``GCLK``. The
second listed the gate's arc sets and ran ``report_disabled_edges``. The first probe and ``scripts/port_slacks.tcl``
then ran again with ``SLOW_LIBS`` naming the sign-off's SEQ copies. At the top a probe listed the register at each
end of scan chains 10, 11, 45 and 47 with its clock arrivals, on both parts, and a script walked each of those
registers' clock nets in the final netlist up to the first clock gate. Everything else was read from the files named
above: the sign-off's ``sta.tsv`` and ``setup.rpt`` of each level and mode, the tree logs, the DEFs and the bank
views.

Not covered
-----------

The bad inputs of the hand-off check did not run on the grade's build. With the Liberty copies, the top's
functional case, the bad inputs (``handoff-sdc-fails`` and ``handoff-sdc-l2f_top-register-fails``), the ``-alone``
reports and the whole grade did not run, and the build folder's hand-off results were not made again. The count of
the top's register clock pins without a rising arrival in shift mode was not taken, with the kit's files or with
the copies. The two fixes for the insertion delay were not tried.
