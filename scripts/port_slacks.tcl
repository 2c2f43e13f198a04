source [file join [file dirname [info script]] sdc_session.tcl]

# The clocks stay as the file sets them. The helper propagates them once the tree is built, and the resolved file
# must do the same.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "port_slacks: $::env(SDC_FILE) leaves [get_name $clock] ideal on the final layout"
  }
}

# the reference that each port-delay variable holds, as read in this session
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set references 0
set reference_line {^\s*set\s+(\w+)\s+(?:\[at_mean_arrival\s+\w+\]|\{-clock .*\})\s*$}
foreach {line name} [regexp -all -inline -line $reference_line $text] {
  if {![info exists ::$name] || [llength [set ::$name]] != 4} {
    error "port_slacks: \$$name holds no reference pin after reading $::env(SDC_FILE)"
  }
  lassign [set ::$name] -> clock -> pin
  puts "port_slacks: reference $name $clock [get_full_name [get_pins $pin]]"
  incr references
}
if {!$references} {
  error "port_slacks: no port-delay reference found in $::env(SDC_FILE)"
}

# worst setup and hold slack of the paths from each input and to each output, at each corner of the session
set table [open $::env(SLACKS).new w]
puts $table "corner\tport\tdirection\tsetup_ps\thold_ps"
set constrained 0
foreach corner $corners {
  foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $corner [get_full_name $port] $direction]
    foreach check {max min} {
      set slacks [lmap path [find_timing_paths $side $port -path_delay $check -scenes $corner -group_path_count 1] {
        get_property $path slack
      }]
      if {[llength $slacks]} {
        lappend row [format %.4f [tcl::mathfunc::min {*}$slacks]]
        incr constrained
      } else {
        lappend row none
      }
    }
    puts $table [join $row "\t"]
  }
}
close $table
if {!$constrained} {
  error "port_slacks: no port has a constrained path"
}
file rename -force $::env(SLACKS).new $::env(SLACKS)
puts "port_slacks: $constrained port checks with a constrained path in $::env(SLACKS)"
