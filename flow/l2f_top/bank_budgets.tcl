# The top keeps to the bank's hold budgets at the bank's ports. The bank's constraints give each port a minimum
# delay from the mean clock arrival at its port registers: an input arrives no earlier than its budget after it,
# and an output is guaranteed no earlier than its budget allows. The top's timing of the bank's view meets hold
# with the bank's real delays, which may be better than its budgets; here each port is held to its budget as the
# flat run counts it, at both corners:
#   input:  earliest arrival at the pin, less the reference
#   output: the bank's hold uncertainty, less the earliest arrival that the top's capture allows at the pin,
#           plus the reference
# where the reference is the arrival at the bank's clock pin plus the mean latency of its port registers at that
# corner (L2F_BANK_CLOCK, L2F_BANK_CLOCK_FAST). Where a port comes within BANK_BUDGET_MARGIN of its budget,
# buffers go on the top's side of the pin until it does not.

# the bank's budgets: its constraints are read by stand-in commands that record the minimum port delays
proc read_bank_budgets {file} {
  set reader [interp create]
  $reader eval {
    set ::budgets {input {} output {}}
    set ::hold_uncertainty {}
    proc unknown {args} { return "" }
    rename source read_constraints
    proc source {args} { return "" }
    proc get_ports {args} { return [list ports [lindex $args end]] }
    proc port_delay {direction arguments} {
      set ports [lindex $arguments end]
      if {[lindex $ports 0] ne "ports"} {
        error "set_${direction}_delay without get_ports: $arguments"
      }
      set at [lsearch -exact $arguments -min]
      if {$at >= 0} {
        foreach pattern [lindex $ports 1] {
          dict lappend ::budgets $direction $pattern [lindex $arguments $at+1]
        }
      }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    proc set_clock_uncertainty {args} {
      set at [lsearch -exact $args -hold]
      if {$at >= 0} {
        set ::hold_uncertainty [lindex $args $at+1]
      }
    }
  }
  $reader eval [list read_constraints $file]
  set result [list [$reader eval {set ::budgets}] [$reader eval {set ::hold_uncertainty}]]
  interp delete $reader
  return $result
}

lassign [read_bank_budgets $::env(L2F_BANK_SDC)] budgets bank_hold
if {![llength [dict get $budgets input]] || ![llength [dict get $budgets output]]
    || ![string is double -strict $bank_hold]} {
  error "bank_budgets: no port budgets or hold uncertainty read from $::env(L2F_BANK_SDC)"
}

# the last pattern that names a port gives its budget, as in the constraints
proc port_budget {name patterns} {
  set value ""
  foreach {pattern budget} $patterns {
    if {[string match $pattern $name]} {
      set value $budget
    }
  }
  return $value
}

proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "bank_budgets: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# an input's earliest arrival at the pin, over the hold paths that end there
proc earliest_arrival {pin corner} {
  set ends [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $corner -group_path_count 8 \
    -endpoint_path_count 4]
  set earliest ""
  foreach end $ends {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# the earliest arrival that the top's capture allows at an output's pin: each path's arrival there less its slack
proc earliest_allowed {pin corner} {
  set ends [find_timing_paths -path_delay min -through [get_pins $pin] -scenes $corner -group_path_count 8 \
    -endpoint_path_count 2]
  set earliest ""
  foreach end $ends {
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $pin} {
        set allowed [expr {[get_property $point arrival] - [get_property $end slack]}]
        if {$earliest eq "" || $allowed > $earliest} {
          set earliest $allowed
        }
      }
    }
  }
  return $earliest
}

proc port_figure {direction pin corner reference hold} {
  if {$direction eq "input"} {
    set time [earliest_arrival $pin $corner]
    return [expr {$time eq "" ? "" : $time - $reference}]
  }
  set time [earliest_allowed $pin $corner]
  return [expr {$time eq "" ? "" : $hold - $time + $reference}]
}

proc read_latency {file} {
  set channel [open $file]
  if {[scan [read $channel] "port_registers %d latency %f" count latency] != 2} {
    error "bank_budgets: $file gives no latency of the bank's port registers"
  }
  close $channel
  return $latency
}
set latency [dict create slow [read_latency $::env(L2F_BANK_CLOCK)] fast [read_latency $::env(L2F_BANK_CLOCK_FAST)]]

set margin $::env(BANK_BUDGET_MARGIN)
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_eco_budgets.txt w]
puts $report "bank port hold budgets, margin $margin ps; ports given buffers: corner port budget_ps before_ps after_ps buffers"
set added 0
foreach corner {slow fast} {
  set ports 0
  set untimed {}
  set closest ""
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set reference [expr {[clock_pin_arrival $bank/clk $corner] + [dict get $latency $corner]}]
    foreach pin [get_pins $bank/*] {
      set name [get_property $pin name]
      if {$name eq "clk"} continue
      set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
      set full [get_full_name $pin]
      set budget [port_budget $name [dict get $budgets $direction]]
      if {$budget eq ""} {
        error "bank_budgets: the bank's constraints give $name no minimum delay"
      }
      incr ports
      set figure [port_figure $direction $full $corner $reference $bank_hold]
      if {$figure eq ""} {
        lappend untimed $full
        continue
      }
      set before $figure
      set count 0
      while {$figure < $budget + $margin} {
        if {$count == 8} {
          error "bank_budgets: $full stays at [format %.1f $figure] ps against its budget $budget ps at the\
            $corner corner after $count buffers"
        }
        set box [[[$block findInst $bank] findITerm $name] getBBox]
        set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
        if {$direction eq "input"} {
          insert_buffer -load_pins [get_pins $full] -buffer_cell $delay_cell -buffer_name ${bank}_budget_delay \
            -net_name ${bank}_budget_delay -location $location
        } else {
          insert_buffer -net [get_nets -of_objects [get_pins $full]] -buffer_cell $delay_cell \
            -buffer_name ${bank}_budget_delay -net_name ${bank}_budget_delay -location $location
        }
        incr count
        incr added
        set figure [port_figure $direction $full $corner $reference $bank_hold]
      }
      if {$closest eq "" || $figure - $budget < [lindex $closest 0]} {
        set closest [list [expr {$figure - $budget}] $full]
      }
      if {$count} {
        puts $report [format "%s %s %s %.1f %.1f %d" $corner $full $budget $before $figure $count]
      }
    }
  }
  set summary [format "%s: %d ports, %d without a hold path; the closest is %s, %.1f ps inside its budget" \
    $corner $ports [llength $untimed] [lindex $closest 1] [lindex $closest 0]]
  if {[llength $untimed]} {
    puts $report "$corner, without a hold path: [join $untimed {, }]"
  }
  puts $report $summary
  puts "bank_budgets: $summary"
}
puts $report "$added buffers added"
close $report
puts "bank_budgets: $added buffers added"
