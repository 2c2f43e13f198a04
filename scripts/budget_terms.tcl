# The terms of a bank port's hold budget figure at one corner, as one session times them: the clock's arrival at the
# bank's clock pin, the load that the top's clock driver sees there, and each listed input's earliest arrival with
# the last stage that drives it. Run on the top with the bank's timing view (TERMS_MODE=top), as the top's ECO
# counts, or on both levels' netlists (TERMS_MODE=flat), as the flat run counts; the parasitics are the file named.
#   TERMS_LIBS, TERMS_SPEF, TERMS_SDC, TERMS_OUT, TERMS_PINS (u_bankN/port ...)
#   top:  TERMS_BANK_LIB, TERMS_ODB
#   flat: TERMS_BANK_NETLIST, TERMS_TOP_NETLIST, TERMS_BANK_SPEF
set mode $::env(TERMS_MODE)
foreach library $::env(TERMS_LIBS) {
  read_liberty $library
}
if {$mode eq "top"} {
  read_liberty $::env(TERMS_BANK_LIB)
  read_db $::env(TERMS_ODB)
  read_spef $::env(TERMS_SPEF)
} elseif {$mode eq "flat"} {
  read_verilog $::env(TERMS_BANK_NETLIST)
  read_verilog $::env(TERMS_TOP_NETLIST)
  link_design -hier l2f_top
  read_spef $::env(TERMS_SPEF)
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(TERMS_BANK_SPEF)
  }
} else {
  error "budget_terms: TERMS_MODE is top or flat, not $mode"
}
set ::clock_tree_built 1
read_sdc $::env(TERMS_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(TERMS_OUT) w]
puts $out "mode $mode, parasitics $::env(TERMS_SPEF)"

# early and late arrival of the clock's rise at a pin, with its slew
proc clock_at {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "budget_terms: no clock arrival at [get_full_name $pin]"
  }
  list $early $late [expr {($early + $late) / 2.0}] [get_property $pin slew_max_rise]
}

# the loads of the net at a pin as the timer sees them
proc net_loads {pin} {
  set net [get_nets -of_objects $pin]
  with_output_to_variable text [list report_net -digits 4 $net]
  set figures {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[-\\d.e\]+)" $text -> value]} {
      error "budget_terms: report_net gives no $kind capacitance for [get_full_name $net]:\n$text"
    }
    lappend figures $value
  }
  return $figures
}

set banks {}
foreach name $::env(TERMS_PINS) {
  regexp {^(u_bank\d+)/} $name -> bank
  if {$bank ni $banks} {
    lappend banks $bank
  }
}
foreach bank $banks {
  set pin [get_pins $bank/clk]
  lassign [clock_at $pin] early late mid slew
  lassign [net_loads $pin] pins wire total
  puts $out [format "%s/clk clock early %.1f late %.1f mid %.1f slew %.1f ps; net pin cap %s wire cap %s total %s fF" \
    $bank $early $late $mid $slew $pins $wire $total]
}
foreach name $::env(TERMS_PINS) {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min]
  lassign [net_loads $pin] pins wire total
  puts $out [format "%s earliest %.1f ps; net pin cap %s wire cap %s total %s fF" $name $early $pins $wire $total]
  set through [expr {$mode eq "top" ? "-to" : "-through"}]
  with_output_to_variable text [list report_checks -path_delay min $through $pin -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1]
  puts $out $text
}
close $out
