name,figure,value
l2f_bank,bench_fill_lines_per_kcycle,1000
l2f_bank,bench_read_latency_cycles,6
l2f_bank,bench_row_fill_lines_per_kcycle,1000
l2f_bank,cell_area_um2,1880.18
l2f_bank,core_area_um2,20294
l2f_bank,die_area_um2,24330.2
l2f_bank,excepted_endpoints,0
l2f_bank,exceptions,4
l2f_bank,hold_slack_ns,0.013752
l2f_bank,period_ns,1
l2f_bank,power_mw,55.4968
l2f_bank,setup_slack_ns,0.052011
l2f_bank,synth_cells,9028
l2f_bank,timed_endpoints,12722
l2f_bank,wire_length_um,363380
l2f_bank_1100,bench_fill_lines_per_kcycle,1000
l2f_bank_1100,bench_read_latency_cycles,6
l2f_bank_1100,bench_row_fill_lines_per_kcycle,1000
l2f_bank_1100,cell_area_um2,1934.88
l2f_bank_1100,core_area_um2,20294
l2f_bank_1100,die_area_um2,24330.2
l2f_bank_1100,excepted_endpoints,0
l2f_bank_1100,exceptions,4
l2f_bank_1100,hold_slack_ns,0.010525
l2f_bank_1100,period_ns,0.909
l2f_bank_1100,power_mw,60.8297
l2f_bank_1100,setup_slack_ns,0.041693
l2f_bank_1100,synth_cells,9026
l2f_bank_1100,timed_endpoints,12722
l2f_bank_1100,wire_length_um,352314
l2f_top,bench_fill_lines_per_kcycle,1000
l2f_top,bench_read_latency_cycles,6
l2f_top,bench_row_fill_lines_per_kcycle,1000
l2f_top,cell_area_um2,8177.15
l2f_top,core_area_um2,134135
l2f_top,die_area_um2,137150
l2f_top,excepted_endpoints,0
l2f_top,exceptions,4
l2f_top,hold_slack_ns,0.013153
l2f_top,period_ns,1
l2f_top,power_mw,238.991
l2f_top,setup_slack_ns,0.036142
l2f_top,synth_cells,30114
l2f_top,timed_endpoints,59178
l2f_top,wire_length_um,1.00092e+06
l2f_top_1100,bench_fill_lines_per_kcycle,1000
l2f_top_1100,bench_read_latency_cycles,6
l2f_top_1100,bench_row_fill_lines_per_kcycle,1000
l2f_top_1100,cell_area_um2,8130.17
l2f_top_1100,core_area_um2,134135
l2f_top_1100,die_area_um2,137150
l2f_top_1100,excepted_endpoints,0
l2f_top_1100,exceptions,4
l2f_top_1100,hold_slack_ns,0.014651
l2f_top_1100,period_ns,0.909
l2f_top_1100,power_mw,261.44
l2f_top_1100,setup_slack_ns,0.021359
l2f_top_1100,synth_cells,30108
l2f_top_1100,timed_endpoints,59178
l2f_top_1100,wire_length_um,1.00876e+06
l2f_top_1100_b,bench_fill_lines_per_kcycle,1000
l2f_top_1100_b,bench_read_latency_cycles,6
l2f_top_1100_b,bench_row_fill_lines_per_kcycle,1000
l2f_top_1100_b,cell_area_um2,8156.34
l2f_top_1100_b,core_area_um2,134135
l2f_top_1100_b,die_area_um2,137150
l2f_top_1100_b,excepted_endpoints,0
l2f_top_1100_b,exceptions,4
l2f_top_1100_b,hold_slack_ns,0.014651
l2f_top_1100_b,period_ns,0.909
l2f_top_1100_b,power_mw,261.464
l2f_top_1100_b,setup_slack_ns,0.009203
l2f_top_1100_b,synth_cells,29104
l2f_top_1100_b,timed_endpoints,59190
l2f_top_1100_b,wire_length_um,1.01246e+06
l2f_top_b,bench_fill_lines_per_kcycle,1000
l2f_top_b,bench_read_latency_cycles,6
l2f_top_b,bench_row_fill_lines_per_kcycle,1000
l2f_top_b,cell_area_um2,8204.18
l2f_top_b,core_area_um2,134135
l2f_top_b,die_area_um2,137150
l2f_top_b,excepted_endpoints,0
l2f_top_b,exceptions,4
l2f_top_b,hold_slack_ns,0.010749
l2f_top_b,period_ns,1
l2f_top_b,power_mw,239.017
l2f_top_b,setup_slack_ns,0.024518
l2f_top_b,synth_cells,29468
l2f_top_b,timed_endpoints,59190
l2f_top_b,wire_length_um,1.00502e+06
