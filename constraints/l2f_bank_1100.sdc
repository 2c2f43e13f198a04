# clock
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# scan_en and test_mode are 0 in functional mode. The layout flow sets L2F_TEST_PORTS_FREE to leave them
# untied, so that shift paths get hold repair and scan_en gets its buffer tree.
if {![info exists ::env(L2F_TEST_PORTS_FREE)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the input clock gate follows its enable
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads: the top drives every pin through a BUFx4, and each output sees a short top wire
# (about 30 um at 0.17 fF/um) and one flop input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request port
# The first flat run of this grade, flat-1100-01, took the control fields to the bank by 263.3 ps at most, so
# their budget is 500 ps. That leaves the input clock gate's enable, which is clocked at the root of the tree,
# 100 ps more than the 600 ps of the 1,000 MHz part. The byte mask (536.9 ps) keeps 600 ps and the write data
# (598.9 ps) 670 ps.
set request [get_ports req_*]
set_input_delay {*}$outside -max 500 $request
set_input_delay {*}$outside -max 600 [get_ports req_mask*]
set_input_delay {*}$outside -max 670 [get_ports req_data*]
set_input_delay {*}$outside -min 20 $request

# read return and fill acknowledgement
# The return stage takes up to 615.4 ps of the valid and tag outputs, and the top's registers take the stream
# outputs 37.2 ps after the clock (flat-02), so these budgets carry 10 ps of margin over those figures.
set response [get_ports {rsp_* ack_*}]
set_output_delay {*}$outside -max 600 $response
set_output_delay {*}$outside -max 625 [get_ports {rsp_valid rsp_tag*}]
# The acknowledgements are held late for the stream outputs' hold budget, and the top took them by 244.3 ps in
# flat-1100-01, so the rebudget gives them 500 ps.
set_output_delay {*}$outside -max 500 [get_ports ack_*]
set_output_delay {*}$outside -min -10 $response
set_output_delay {*}$outside -min -47 [get_ports ack_stream*]

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 20 [get_ports rst_n]

# scan and test
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 500 $test_in
set_input_delay {*}$outside -min 20 $test_in
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
# the top's scan flops take the scan outputs up to 43.1 ps after the clock (flat-02)
set_output_delay {*}$outside -min -53 [get_ports scan_out*]
