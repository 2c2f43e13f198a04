# port budgets count from the tree's mean arrival, so the constraints are read again over the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(L2F_SDC)
set_propagated_clock [all_clocks]

# axil_clk reaches its pin aligned with clk, and the paths between the two are timed as one synchronous pair, but
# its tree of 59 registers is far shorter than clk's. Buffers at its root give it clk's mean latency, so that
# crossing paths see only the skew that the constraints allow for.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set pin [[$block findBTerm axil_clk] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
set y [expr {min([$pin yMin], [$core yMax] - 2 * $micron) / double($micron)}]
set target [mean_clock_arrival clk slow]
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set step 0
for {set count 0} {$count < 64} {incr count} {
  set gap [expr {$target - [mean_clock_arrival axil_clk slow]}]
  puts [format "axil_clk: %d root buffers, %.1f ps short of clk's mean latency %.1f ps" $count $gap $target]
  if {$gap < $step / 2.0} break
  set before [mean_clock_arrival axil_clk slow]
  insert_buffer -net [get_nets -of_objects [get_ports axil_clk]] -buffer_cell $delay_cell \
    -buffer_name axil_clk_delay -net_name axil_clk_delay -location [list $x $y]
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival axil_clk slow] - $before}]
}
if {$gap > max($step, 10.0)} {
  error "axil_clk stays [format %.1f $gap] ps short of clk's mean latency after $count root buffers"
}

# The tree builder balances each bank's clock pin against the longest insertion delay of the bank's view (258 ps at
# the slow corner), but the bank's port registers sit at their own mean latency (L2F_BANK_CLOCK, traced in its
# routed database), and it is these that exchange data with the spine's registers. Each bank's pin is delayed until
# its port registers meet clk's mean latency.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "post_cts: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}
set clock_file [open $::env(L2F_BANK_CLOCK)]
if {[scan [read $clock_file] "port_registers %d latency %f" port_registers port_latency] != 2} {
  error "post_cts: $::env(L2F_BANK_CLOCK) gives no latency of the bank's port registers"
}
close $clock_file
# A buffer that takes the registers past the mean is taken out again, and the finer step below closes the rest. In
# top-18 a BUFx2 kept because it came nearer took u_bank1's registers from 21.6 ps before the mean to 16.5 ps after
# it, with 72.8 ps of slew at the pin, and the flat run found them up to 31.9 ps after the mean.
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set clock_iterm [[$block findInst $bank] findITerm clk]
  set pin [$clock_iterm getBBox]
  set location [list [expr {[$pin xMin] / double($micron)}] [expr {[$pin yMin] / double($micron)}]]
  for {set count 0} {$count < 32} {incr count} {
    set gap [expr {$target - [pin_arrival $bank/clk slow] - $port_latency}]
    puts [format "%s: %d clock pin buffers, port registers %.1f ps before clk's mean latency" $bank $count $gap]
    if {$gap <= 0} break
    set before [$clock_iterm getNet]
    insert_buffer -load_pins [get_pins $bank/clk] -buffer_cell $delay_cell -buffer_name ${bank}_clock_delay \
      -net_name ${bank}_clock_delay -location $location
    estimate_parasitics -placement
    set new_gap [expr {$target - [pin_arrival $bank/clk slow] - $port_latency}]
    if {$new_gap < 0} {
      set after [$clock_iterm getNet]
      set inst [[$after getFirstOutput] getInst]
      $clock_iterm disconnect
      $clock_iterm connect $before
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $after
      estimate_parasitics -placement
      puts [format "%s: a further buffer would leave them %.1f ps off, %d buffers kept" $bank $new_gap $count]
      break
    }
  }
}

# A BUFx2 moves a bank by some 40 ps, which left the banks' port registers 8 to 20 ps before clk's mean latency at
# placement, and the port registers of both levels within 29.3 to 30.0 ps of their mean after routing (flat-04,
# and a preview on the flow's extraction; 30 at most). As a finer step, one more buffer goes on each bank's clock
# pin, of the size that brings the bank's port registers nearest clk's mean latency without more slew at the pin
# than it had (the latency of the bank's port registers was measured at the slew of the routed top); where none
# comes nearer, the pin stays as it was.
set fine_masters {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set clock_iterm [[$block findInst $bank] findITerm clk]
  set pin [$clock_iterm getBBox]
  set location [list [expr {[$pin xMin] / double($micron)}] [expr {[$pin yMin] / double($micron)}]]
  set start_gap [expr {$target - [pin_arrival $bank/clk slow] - $port_latency}]
  set start_slew [get_property [get_pins $bank/clk] slew_max_rise]
  set before [$clock_iterm getNet]
  insert_buffer -load_pins [get_pins $bank/clk] -buffer_cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_R] 0] \
    -buffer_name ${bank}_clock_trim -net_name ${bank}_clock_trim -location $location
  set after [$clock_iterm getNet]
  set inst [[$after getFirstOutput] getInst]
  set best_master ""
  set best_gap $start_gap
  foreach name $fine_masters {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "post_cts: no master ${name}_ASAP7_75t_R"
    }
    $inst swapMaster $master
    estimate_parasitics -placement
    set gap [expr {$target - [pin_arrival $bank/clk slow] - $port_latency}]
    set slew [get_property [get_pins $bank/clk] slew_max_rise]
    puts [format "%s: trim %s, %.1f ps from clk's mean latency, slew %.1f ps (%.1f without)" $bank $name $gap $slew \
      $start_slew]
    if {$slew <= $start_slew && abs($gap) < abs($best_gap)} {
      set best_master $name
      set best_gap $gap
    }
  }
  if {$best_master eq ""} {
    $clock_iterm disconnect
    $clock_iterm connect $before
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $after
    puts [format "%s: no trim buffer brings the port registers nearer than %.1f ps" $bank $start_gap]
  } else {
    $inst swapMaster [[ord::get_db] findMaster ${best_master}_ASAP7_75t_R]
    puts [format "%s: a %s on the clock pin brings the port registers from %.1f to %.1f ps of clk's mean latency" \
      $bank $best_master $start_gap $best_gap]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
