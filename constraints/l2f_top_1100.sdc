# clocks
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
create_clock -name axil_clk -period 1818 -waveform {0 909} [get_ports axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axil_clk is divided from clk outside the macro, and the two pins may be up to 100 ps apart, so paths between
# the clocks carry that skew on top of the 30 ps and 8 ps of the clocks themselves
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 130
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 130
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 108
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 108

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en and test_mode are 0 in functional mode. The layout flow sets L2F_TEST_PORTS_FREE to leave them
# untied, so that shift paths get hold repair and scan_en gets its buffer tree.
if {![info exists ::env(L2F_TEST_PORTS_FREE)]} {
  # functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # layout flow only: the test ports switch in shift mode alone, at 10 ns, so their paths need no 0.909 ns setup
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axil_clk]

# tag pipeline
set tag_pipeline_in [get_ports -filter "direction == input" tp_*]
set tag_pipeline_out [get_ports -filter "direction == output" tp_*]
set_input_delay {*}$core -max 400 $tag_pipeline_in
set_input_delay {*}$core -min 0 $tag_pipeline_in
set_output_delay {*}$core -max 400 $tag_pipeline_out
set_output_delay {*}$core -min 0 $tag_pipeline_out

# command port
set command_in [get_ports -filter "direction == input" cmd_*]
set command_out [get_ports -filter "direction == output" cmd_*]
set_input_delay {*}$core -max 500 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 500 $command_out
set_output_delay {*}$core -min 0 $command_out

# read return and completion
set south_out [get_ports {rr_* cmp_*}]
set_output_delay {*}$core -max 450 $south_out
set_output_delay {*}$core -min 0 $south_out

# register port
set register_in [get_ports -filter "direction == input" {axil_a* axil_w* axil_b* axil_r*}]
set register_out [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$register -max 1000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 1000 $register_out
set_output_delay {*}$register -min 0 $register_out

# resets, axil_rst_n with the register port
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan and test, chain 47 on axil_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 500 [get_ports {scan_in[47]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$register -max 500 [get_ports {scan_out[47]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[47]}]
