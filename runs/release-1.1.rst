release-1.1: the release run of both parts from a clean checkout
================================================================

``make signoff`` and ``make signoff-1100`` side by side (comparing with ``runs/signoff.csv``, not recording) from a
clean clone of commit 0595ed9 in a new, empty build folder, at the fixed 4 threads of the layout flow. The clone lay
beside the locked files, so the ``lock`` check ran at every level. Each run rebuilt both levels of its part from
synthesis, built its hand-off folder, ran the sign-off command on the bank and on the top, and the own scripts.
The 1,000 MHz part took 5,246 s and the grade 5,273 s, both exiting 0.

.. code-block:: text

   l2f_bank 0 SIGNOFF PASS l2f_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top 0 SIGNOFF OPEN l2f_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run/own.log

   l2f_bank_1100 0 SIGNOFF PASS l2f_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   l2f_top_1100 0 SIGNOFF OPEN l2f_top_1100 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   own-scripts 0 see build/signoff-run_1100/own.log

``record`` (16 of 16 items) and ``lock`` (3 of 3) passed at all four levels, and both banks' outline goal: every
main figure equals that of the recorded runs, signoff-07 for the 1,000 MHz part and signoff-1100-01 for the grade.

.. code-block:: text

   l2f_bank      synth_cells=9028 cell_area_um2=1880.2 power_mw=55.451 period_ns=1 setup_slack_ns=0.052011 hold_slack_ns=0.013752
   l2f_top       synth_cells=29592 cell_area_um2=8193.2 power_mw=238.99 period_ns=1 setup_slack_ns=0.02725 hold_slack_ns=0.013209
   l2f_bank_1100 synth_cells=9026 cell_area_um2=1934.9 power_mw=60.78 period_ns=0.909 setup_slack_ns=0.041693 hold_slack_ns=0.010525
   l2f_top_1100  synth_cells=29582 cell_area_um2=8078.1 power_mw=261.33 period_ns=0.909 setup_slack_ns=0.022354 hold_slack_ns=0.013787

Both tops are open on ``ir`` alone, the ``tool:`` rows ``l2f_top:ir`` and ``l2f_top_1100:ir`` of
``signoff/pending`` (11.653% and 12.773% on VDD against 2.4%), with the own analysis standing in for them.

The 1,000 MHz part rebuilt to its released layout: the final DEFs of the bank and the top, and the top's budget
stage, equal those of the release run of 1.0 byte for byte (sha256 ``b4a647d61ff12760f582d1cd12dfcee7`` ... of the
bank's and ``6bb9b9ed8cb5cbfe941fe48018eb3715`` ... of the top's ``6_final.def``). The grade's final DEFs equal
those of signoff-1100-01.

Own scripts, from each run's ``own.log``:

.. code-block:: text

   # 1,000 MHz part
   scan-sim: PASS
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 14.52 mV (2.074% of 0.7 V) on VSS with the pins model, limit 2.4%
   PASS slvt_share             21 of 13728 cells SLVT, 0.2% (25% at most)
   check_targets l2f_bank: PASS
   PASS slvt_share             112 of 53337 cells SLVT, 0.2% (25% at most)
   PASS port_clocks_slow       8738 registers, insertion delay 408.8 ps at the top's and 406.9 ps at the banks' (mean 407.5 ps), skew 31.9 ps, worst 17.3 ps from the mean (30 at most)
   PASS port_clocks_fast       8738 registers, insertion delay 228.3 ps at the top's and 234.2 ps at the banks' (mean 232.2 ps), skew 27.6 ps, worst 14.9 ps from the mean (30 at most)
   PASS ir_split               partition 0.47% (0.6%), top 2.07% (2.4%), together 2.55% (3%)
   check_targets l2f_top: PASS
   PASS strip_clearance     104002 top M4 shapes, 788 bank wires in the pin strips of 4 instances, 0 closer than 40 nm
   l2f_bank slow: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank fast: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank_shift slow: PASS, 280 ports with a constrained path, 560 slacks in both, largest difference 0.0000 ps (scan_out[3] setup), 0 beyond 0.01 ps
   l2f_bank_shift fast: PASS, 280 ports with a constrained path, 560 slacks in both, largest difference 0.0000 ps (scan_out[3] setup), 0 beyond 0.01 ps
   l2f_top slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 376 ports with a constrained path, 752 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 376 ports with a constrained path, 752 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps

   # 1,100 MHz grade
   scan-sim: PASS
   xcheck: PASS
   flat: PASS
   ir_top: PASS, worst static drop 15.91 mV (2.273% of 0.7 V) on VSS with the pins model, limit 2.4%
   PASS slvt_share             17 of 14035 cells SLVT, 0.1% (25% at most)
   check_targets l2f_bank: PASS
   PASS slvt_share             451 of 52659 cells SLVT, 0.9% (25% at most)
   PASS port_clocks_slow       8738 registers, insertion delay 454.0 ps at the top's and 458.0 ps at the banks' (mean 456.7 ps), skew 29.8 ps, worst 17.7 ps from the mean (30 at most)
   PASS port_clocks_fast       8739 registers, insertion delay 257.6 ps at the top's and 260.8 ps at the banks' (mean 259.7 ps), skew 22.9 ps, worst 12.6 ps from the mean (30 at most)
   PASS ir_split               partition 0.52% (0.6%), top 2.27% (2.4%), together 2.79% (3%)
   check_targets l2f_top: PASS
   PASS strip_clearance     105338 top M4 shapes, 1100 bank wires in the pin strips of 4 instances, 0 closer than 40 nm
   l2f_bank_1100 slow: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank_1100 fast: PASS, 1464 ports with a constrained path, 2928 slacks in both, largest difference 0.0000 ps (scan_out[7] setup), 0 beyond 0.01 ps
   l2f_bank_shift slow: PASS, 280 ports with a constrained path, 560 slacks in both, largest difference 0.0000 ps (scan_out[3] setup), 0 beyond 0.01 ps
   l2f_bank_shift fast: PASS, 280 ports with a constrained path, 560 slacks in both, largest difference 0.0000 ps (scan_out[3] setup), 0 beyond 0.01 ps
   l2f_top_1100 slow: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_1100 fast: PASS, 1875 ports with a constrained path, 3750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift slow: PASS, 375 ports with a constrained path, 750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps
   l2f_top_shift fast: PASS, 375 ports with a constrained path, 750 slacks in both, largest difference 0.0000 ps (tp_req_valid setup), 0 beyond 0.01 ps

The hand-off folders of both parts were built on the way (``build/handoff/l2f_top``, ``l2f_bank``,
``l2f_top_1100``, ``l2f_bank_1100``), each with its ``SHA256SUMS``, and the hand-off constraints of every level and
mode gave the committed constraints' port slacks to 0.0000 ps at SS and FF.

Not covered by this run: the own checks on their bad inputs. Those of release 1.0 were run on signoff-07's build
(``runs/release-1.0.rst``), ``handoff-sdc-fails`` on the 1,000 MHz part's final layout before the release commit
(each of the four files failed, the reference moved by 6.2 to 19.7 ps), and none of them on the grade's build. The
design-rule deck ran on the sampled windows only, as in every run.
