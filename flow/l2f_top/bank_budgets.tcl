# The top keeps to the bank's hold budgets at the bank's ports. The bank's constraints give each port a minimum
# delay from the mean clock arrival at its port registers: an input arrives no earlier than its budget after it,
# and an output is guaranteed no earlier than its budget allows. The top's timing of the bank's view meets hold
# with the bank's real delays, which may be better than its budgets; here each port is held to its budget as the
# flat run counts it, at both corners:
#   input:  earliest arrival at the output of the cell that drives the pin's net, less the reference
#   output: the bank's hold uncertainty, less the earliest arrival that the top's capture allows at the pin,
#           plus the reference
# where the reference is the arrival at the bank's clock pin plus the mean latency of its port registers at that
# corner (L2F_BANK_CLOCK, L2F_BANK_CLOCK_FAST). The flat run reads an input at the bank's pin as the arrival at its
# net's driver, since the timer has no point of its own at a pin inside a net, and the top reads it there too: the
# arrival at the pin of the bank's view adds the top's wire and a lumped pin load, some 6 to 11 ps at the fast
# corner (runs/top-18.rst). Where a port comes within BANK_BUDGET_MARGIN of its budget, buffers go on the top's side
# of the pin until it does not. Every port's figure is written to 5_eco_budget_ports.tsv.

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

# an input's earliest arrival at the output of its net's driver, over the hold paths that end at the pin
proc earliest_arrival {pin corner} {
  set ends [find_timing_paths -path_delay min -to [get_pins $pin] -scenes $corner -group_path_count 8 \
    -endpoint_path_count 4]
  set earliest ""
  foreach end $ends {
    set points [get_property $end points]
    if {[llength $points] < 2} {
      error "bank_budgets: the hold path to $pin has no driver"
    }
    set arrival [get_property [lindex $points end-1] arrival]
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

# The top's count reads the bank's input pins as lumped loads, where the flat run sees the bank's own wires behind
# them, and their drivers come out up to 11 ps slower at the fast corner on ports with long wires inside the bank
# (runs/top-18.rst). With BANK_BUDGET_FLAT naming a flat run on the same layout (its CORNER_func/ports.tsv), each
# port's count takes the flat run's figure less its own as a fixed correction, and the buffers are judged on the
# corrected count.
set correction {}
if {[info exists ::env(BANK_BUDGET_FLAT)]} {
  foreach corner {slow fast} {
    set file [open $::env(BANK_BUDGET_FLAT)/${corner}_func/ports.tsv]
    set header [gets $file]
    if {$header ne "port\tdirection\tbudget_max_ps\tbudget_min_ps\tflat_max_ps\tflat_min_ps"} {
      error "bank_budgets: unexpected header in the flat run's $corner ports: $header"
    }
    while {[gets $file line] >= 0} {
      set fields [split $line "\t"]
      if {[llength $fields] != 6} {
        error "bank_budgets: unparsed line in the flat run's $corner ports: $line"
      }
      dict set correction $corner [lindex $fields 0] flat [lindex $fields 5]
    }
    close $file
  }
}

# the correction of a port at a corner from its count on the layout as the flat run saw it
proc set_correction {corner pin figure} {
  global correction
  if {![dict exists $correction $corner]} {
    return 0.0
  }
  if {![dict exists $correction $corner $pin flat]} {
    error "bank_budgets: the flat run has no $corner figure for $pin"
  }
  set flat [dict get $correction $corner $pin flat]
  set value [expr {[string is double -strict $flat] && $figure ne "" ? $flat - $figure : 0.0}]
  dict set correction $corner $pin offset $value
  return $value
}
proc correction_of {corner pin} {
  global correction
  if {[dict exists $correction $corner $pin offset]} {
    return [dict get $correction $corner $pin offset]
  }
  return 0.0
}

# BANK_BUDGET_REPORT names the reports; with BANK_BUDGET_COUNT_ONLY set, no buffer is added
set margin $::env(BANK_BUDGET_MARGIN)
set delay_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $::env(BANK_BUDGET_REPORT).txt w]
set every_port [open $::env(BANK_BUDGET_REPORT)_ports.tsv w]
puts $every_port "corner\tport\tbudget_min_ps\tfigure_ps\tcorrection_ps"
puts $report "bank port hold budgets, margin $margin ps; ports given buffers: corner port budget_ps before_ps after_ps buffers"
set added 0
set corners [expr {[info exists ::env(BANK_BUDGET_COUNT_ONLY)] ? {} : {slow fast}}]
foreach corner $corners {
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
      set offset [set_correction $corner $full $figure]
      set figure [expr {$figure + $offset}]
      set first_figure $figure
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
        set figure [expr {[port_figure $direction $full $corner $reference $bank_hold] + $offset}]
      }
      if {$closest eq "" || $figure - $budget < [lindex $closest 0]} {
        set closest [list [expr {$figure - $budget}] $full]
      }
      if {$count} {
        puts $report [format "%s %s %s %.1f %.1f %d" $corner $full $budget $first_figure $figure $count]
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

# every port's figure at both corners once all buffers are in
set closest {}
foreach corner {slow fast} {
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set reference [expr {[clock_pin_arrival $bank/clk $corner] + [dict get $latency $corner]}]
    foreach pin [get_pins $bank/*] {
      set name [get_property $pin name]
      if {$name eq "clk"} continue
      set direction [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
      set figure [port_figure $direction [get_full_name $pin] $corner $reference $bank_hold]
      set budget [port_budget $name [dict get $budgets $direction]]
      if {$figure ne ""} {
        set figure [expr {$figure + [correction_of $corner [get_full_name $pin]]}]
      }
      if {$figure ne "" && (![dict exists $closest $corner] || $figure - $budget < [lindex [dict get $closest $corner] 0])} {
        dict set closest $corner [list [expr {$figure - $budget}] [get_full_name $pin]]
      }
      puts $every_port [format "%s\t%s\t%s\t%s\t%.1f" $corner [get_full_name $pin] $budget \
        [expr {$figure eq "" ? "untimed" : [format %.1f $figure]}] [correction_of $corner [get_full_name $pin]]]
    }
  }
}
close $every_port
foreach corner {slow fast} {
  lassign [dict get $closest $corner] inside pin
  puts [format "bank_budgets: counted at the end, %s: the closest port is %s, %.1f ps inside its budget" $corner $pin $inside]
}
puts "bank_budgets: $added buffers added"
