set out $::env(FLAT_OUT)
file mkdir $out

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# the bank's budgets as its own constraints give them, port by port, from the bank alone
read_verilog $::env(FLAT_BANK_NETLIST)
link_design l2f_bank
read_sdc $::env(FLAT_BANK_SDC)
write_sdc $out/bank_budgets.sdc

set budget {}
set bank_uncertainty {}
set written [open $out/bank_budgets.sdc]
foreach line [split [read $written] "\n"] {
  set port_delay {^set_(?:input|output)_delay (-?[\d.]+) .*-(min|max) .*\[get_ports \{(.+)\}\]$}
  if {[regexp $port_delay $line -> value side port]} {
    dict set budget $port $side [format %g $value]
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) clk$} $line -> side value]} {
    dict set bank_uncertainty $side $value
  }
}
close $written
if {![dict size $budget] || [dict size $bank_uncertainty] != 2} {
  error "flat_timing: no port budgets or clock uncertainty read back from $::env(FLAT_BANK_SDC)"
}

# both levels linked, the banks as their own netlist
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier l2f_top
set banks [lsort [lmap cell [get_cells -filter "ref_name == l2f_bank" *] {get_full_name $cell}]]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "flat_timing: the top holds the bank instances '$banks', not u_bank0 to u_bank3"
}

# parasitics: the top's own wires, then the bank's inside each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# Every driver inside a bank must have the bank's parasitics. At the top, unused inputs, tie cells and cells without
# a wire have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    unannotated names partly]} {
  error "flat_timing: unparsed parasitic annotation report, see $out/annotation.txt"
}
set inside [lsearch -all -inline [split [string trim $names]] u_bank*]
if {$partly || [llength $inside]} {
  error "flat_timing: $partly drivers partly annotated, [llength $inside] inside the banks without parasitics:\
    [lrange $inside 0 4]"
}

# the top's constraints of the mode over the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
set_propagated_clock [all_clocks]

# The bank's own constraints are not read here, since their clock and port delays belong to the bank alone. Its
# typical-only SRAM macros still need their 10% derate, so those lines are taken from its file.
set derates 0
set constraints [open $::env(FLAT_BANK_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells [^]]+\]$} $line]} {
    eval $line
    incr derates
  }
}
close $constraints
if {$derates != 2} {
  error "flat_timing: expected the early and late macro derates in $::env(FLAT_BANK_SDC), found $derates"
}

proc partition {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# the partitions that a path end's points pass through
proc partitions {end} {
  set found {}
  foreach point [get_property $end points] {
    set part [partition [get_full_name [get_property $point pin]]]
    if {$part ni $found} {
      lappend found $part
    }
  }
  return $found
}

set boundary {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}

# worst paths, all of them and those across the boundary, with their failing endpoints
set summary [open $out/summary.txt w]
set label "$::env(FLAT_CORNER) $::env(FLAT_MODE)"
puts $summary [format "%-11s parasitics: %d drivers at the top without any (see annotation.txt)" $label $unannotated]
set paths [open $out/paths.txt w]
foreach side {max min} check {setup hold} {
  foreach scope {all crossing} {
    set through [expr {$scope eq "crossing" ? [list -through $boundary] : {}}]
    set ends [find_timing_paths -path_delay $side {*}$through -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      error "flat_timing: no $check path found ($scope)"
    }
    set end [lindex $ends 0]
    set parts [partitions $end]
    puts $summary [format "%-11s %-5s %-8s slack %8.1f ps  %s -> %s  (%s, %s)" $label $check $scope \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] \
      [expr {[llength $parts] > 1 ? "crosses the boundary" : "inside one level"}] [join $parts {, }]]
    puts $paths "==== $label, $check, $scope"
    with_output_to_variable text [list report_checks -path_delay $side {*}$through -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1]
    puts $paths $text
  }
  set failing [find_timing_paths -path_delay $side -slack_max 0 -endpoint_path_count 1 -group_path_count 1000000]
  puts $summary [format "%-11s %-5s failing endpoints %d" $label $check [llength $failing]]
}

# worst slack across the boundary for each instance
foreach bank $banks {
  set pins [get_pins -filter "name != clk" $bank/*]
  set slacks {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack -group_path_count 1] 0]
    lappend slacks [expr {$end eq "" ? "none" : [format %.1f [get_property $end slack]]}]
  }
  puts $summary [format "%-11s %-8s across its ports: setup %s ps, hold %s ps" $label $bank {*}$slacks]
}
close $paths

# Port registers: the registers at both ends of the worst path through each data port of each instance. Their
# clock arrival is midway between early and late, as the budgets count it.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  list $early $late [expr {($early + $late) / 2.0}]
}

set registers [open $out/port_clocks.tsv w]
puts $registers "level\tinstance\tclock_pin\tearly_ps\tlate_ps\tmid_ps"
set port_clocks {}
set seen {}
set unregistered {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_property $pin name]
    if {![regexp {^(req|rsp|ack)_} $name]} continue
    set ends [find_timing_paths -path_delay max -through $pin -endpoint_path_count 1 -group_path_count 100]
    if {![llength $ends]} {
      error "flat_timing: no path through [get_full_name $pin]"
    }
    set found 0
    foreach end $ends {
      set launch [get_pins -quiet -of_objects [get_property [get_property $end startpoint] instance] \
        -filter "is_register_clock == 1"]
      set capture [get_property $end endpoint_clock_pin]
      if {[llength $launch] != 1 || [llength $capture] != 1 || ![get_property $capture is_register_clock]} continue
      incr found
      foreach clock_pin [list $launch $capture] {
        set full [get_full_name $clock_pin]
        if {[dict exists $seen $full]} continue
        dict set seen $full 1
        set level [expr {[partition $full] eq "top" ? "top" : "bank"}]
        set times [clock_arrival $clock_pin]
        dict lappend port_clocks $bank,$level [lindex $times 2]
        puts $registers [join [list $level $bank $full {*}[lmap time $times {format %.1f $time}]] "\t"]
      }
    }
    if {!$found} {
      lappend unregistered [get_full_name $pin]
    }
  }
  foreach level {bank top} {
    if {![dict exists $port_clocks $bank,$level]} {
      error "flat_timing: no port register of $bank found at the $level level"
    }
  }
}
close $registers

# Budgets against the flat run. An input's figure is its latest (earliest) arrival at the bank pin, and an output's
# the latest (earliest) arrival that the top's capture allows there, turned into an output delay. Both count from
# the mean clock arrival at that instance's own port registers, as the bank's budgets count from the mean at its
# registers.
set period [get_property [get_clocks clk] period]
set groups {
  request in {req_*}
  response out {rsp_*}
  acknowledge out {ack_*}
  reset_scan_test in {rst_n scan_en test_mode scan_in*}
  scan_out out {scan_out*}
}
set table [open $out/budgets.csv w]
set ports [open $out/ports.tsv w]
puts $ports "port\tdirection\tbudget_max_ps\tbudget_min_ps\tflat_max_ps\tflat_min_ps"
puts $table [join {group direction instance ports timed budget_max_ps flat_max_ps worst_max_port budget_min_ps flat_min_ps
  worst_min_port} ,]
foreach {group direction patterns} $groups {
  set overall {}
  foreach bank [concat $banks all] {
    set rows [expr {$bank eq "all" ? $overall : {}}]
    if {$bank ne "all"} {
      set own [dict get $port_clocks $bank,bank]
      set reference [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $bank/$pattern] {
          set name [get_property $pin name]
          if {![dict exists $budget $name max] || ![dict exists $budget $name min]} {
            error "flat_timing: the bank's constraints give $name no budget"
          }
          if {$direction eq "in"} {
            set late [get_property $pin arrival_max]
            set early [get_property $pin arrival_min]
          } else {
            set latest [get_property $pin required_max]
            set earliest [get_property $pin required_min]
            set setup [dict get $bank_uncertainty setup]
            set hold [dict get $bank_uncertainty hold]
            set late [expr {[string is double -strict $latest] ? $period - $setup - $latest : ""}]
            set early [expr {[string is double -strict $earliest] ? $hold - $earliest : ""}]
          }
          # a pin held by case analysis has no finite arrival
          set timed [expr {[string is double -strict $late] && [string is double -strict $early]
            && abs($late) < 1e9 && abs($early) < 1e9}]
          set row [list $bank/$name [dict get $budget $name max] [dict get $budget $name min] $timed]
          if {$timed} {
            lappend row [expr {$late - ($direction eq "in" ? $reference : -$reference)}] \
              [expr {$early - ($direction eq "in" ? $reference : -$reference)}]
          }
          lappend rows $row
          lappend overall $row
          set figures [expr {$timed ? [lmap time [lrange $row 4 5] {format %.1f $time}] : {untimed untimed}}]
          puts $ports [join [list $bank/$name $direction [format %g [dict get $budget $name max]] \
            [format %g [dict get $budget $name min]] {*}$figures] "\t"]
        }
      }
    }
    set timed [lsearch -all -inline -index 3 $rows 1]
    set budgets_max [lsort -unique [lmap row $rows {lindex $row 1}]]
    set budgets_min [lsort -unique [lmap row $rows {lindex $row 2}]]
    if {[llength $timed]} {
      set worst_max [lindex [lsort -real -decreasing -index 4 $timed] 0]
      set worst_min [lindex [lsort -real -increasing -index 5 $timed] 0]
      set figures [list [format %.1f [lindex $worst_max 4]] [lindex $worst_max 0] [join $budgets_min /] \
        [format %.1f [lindex $worst_min 5]] [lindex $worst_min 0]]
    } else {
      set figures [list untimed - [join $budgets_min /] untimed -]
    }
    puts $table [join [list $group $direction $bank [llength $rows] [llength $timed] [join $budgets_max /] \
      {*}[lrange $figures 0 1] {*}[lrange $figures 2 end]] ,]
  }
}
close $table
close $ports

puts $summary [string trim [format "%-11s %d data ports of the banks reach no register on their worst paths %s" $label \
  [llength $unregistered] [join [lrange $unregistered 0 7] {, }]]]
close $summary
