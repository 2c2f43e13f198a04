foreach library $::env(BANK_LIBS) {
  read_liberty $library
}
read_db $::env(BANK_DB)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
# the top's tree drives the clock pin (the constraints come without their driving cells), with this slew
set_input_transition $::env(BANK_CLOCK_SLEW) [get_ports clk]

# the clock's arrival at a pin, midway between early and late, at the one corner loaded
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "bank_clock: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# the bank's port registers: those that its request inputs reach and those that reach its response and
# acknowledgement outputs
set registers {}
foreach path [find_timing_paths -from [get_ports req_*] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set registers [[get_property $path endpoint] instance] 1
}
foreach path [find_timing_paths -to [get_ports {rsp_* ack_*}] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  dict set registers [[get_property $path startpoint] instance] 1
}
set total 0.0
set count 0
foreach cell [dict keys $registers] {
  if {[get_property $cell is_macro]} continue
  set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pin] != 1} continue
  set total [expr {$total + [arrival $clock_pin]}]
  incr count
}
if {$count == 0} {
  error "bank_clock: no port register found"
}
set out [open $::env(CLOCK_FILE) w]
puts $out [format "port_registers %d latency %.2f" $count [expr {$total / $count}]]
close $out
puts [format "bank clock: %d port registers, mean latency %.2f from the clock pin" $count [expr {$total / $count}]]
