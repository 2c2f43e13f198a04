set block [ord::get_db_block]

# SRAM clocks: each pair's two clock pins get a buffer between them, fed by a chain of buffers from a net of the
# register tree. A chain runs through the logic band to its east edge, and on the pair's clock-pin height through
# the inner channel to the pair, with a buffer at least every 60 um, so that its delay scales with the corner as
# the tree's does. Of the tree's nets the one that brings the pins nearest to the registers' mean arrival at the
# slow corner is kept. The north outer pair, some 200 um of wire from the clock pin, stays later than the mean.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set todo [list [[$block findBTerm clk] getNet]]
while {[llength $todo]} {
  set todo [lassign $todo net]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend tree_nets [list $net {*}[[$driver getInst] getLocation]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "post_cts: registers' mean clock arrival %.1f" $target]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain of buffers at the given points from a net to an input pin; returns the cells and nets it made
proc add_chain {block master name net points input} {
  set made {}
  set index 0
  foreach {x y} $points {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${index}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend made $buffer $net
    incr index
  }
  $input connect $net
  return $made
}

proc remove_chain {made input} {
  $input disconnect
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# points at most a step apart on the straight line from one point to another, the start left out
proc points_between {x1 y1 x2 y2 step} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [expr {$x1 + ($x2 - $x1) * $i / double($count)}] [expr {$y1 + ($y2 - $y1) * $i / double($count)}]
  }
  return $points
}

set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set step [expr {60 * $dbu}]
set band_edge [expr {[[[$block findInst u_sram2.u_macro] getBBox] xMin] - round(1.5 * $dbu)}]
set inner_middle [expr {([[[$block findInst u_sram2.u_macro] getBBox] xMax] + \
  [[[$block findInst u_sram3.u_macro] getBBox] xMin]) / 2}]
foreach pair {0 1 2 3} {
  set pins {}
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend pins [[$block findInst "u_sram$index.u_macro"] findITerm clk]
  }
  lassign [pin_center [lindex $pins 0]] x1 y
  lassign [pin_center [lindex $pins 1]] x2
  set x [expr {($x1 + $x2) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$pair"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$pair"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  # the way from the logic band's east edge to the pair; outer pairs pass a buffer in the inner channel
  set tail {}
  if {$x > $inner_middle + $step / 4} {
    lappend tail $inner_middle $y
  }

  set best ""
  foreach candidate $tree_nets {
    lassign $candidate tree_net tap_x tap_y
    set points [concat [points_between $tap_x $tap_y $band_edge $y $step] $tail]
    set made [add_chain $block $buffer_master "sram_clock_chain_$pair" $tree_net $points [$buffer findITerm A]]
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins {
      get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise
    }]]
    remove_chain $made [$buffer findITerm A]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $candidate
      set best_points $points
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
  }
  add_chain $block $buffer_master "sram_clock_chain_$pair" [lindex $best 0] $best_points [$buffer findITerm A]
  puts [format "post_cts: pair %d clocks through %d buffers from %s, arrival %.1f" $pair \
    [expr {[llength $best_points] / 2 + 1}] [[lindex $best 0] getName] $best_arrival]
}
global_connect

# The chains load the tree nets that they tap. Where that is the root buffer's net, the root slows against the
# input clock gate, which hangs on the port's net beside it: in bank-30 all four chains tapped the root's net, its
# BUFx5 took 77 ps against the gate's 42 ps, and the gated input registers' clocks came some 38 ps before the rest
# after routing. Each repeater on the port's net is therefore sized again, to the buffer that gives the scan
# registers the smallest spread of clock arrival at the slow corner, with the chains in place.
proc register_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
proc arrival_spread {} {
  set arrivals [register_arrivals]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
set root_masters {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_repeater $inst]} {
    continue
  }
  set start [[$inst getMaster] getName]
  estimate_parasitics -placement
  set best_master $start
  set best_spread [arrival_spread]
  set start_spread $best_spread
  foreach name $root_masters {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "post_cts: no master ${name}_ASAP7_75t_R"
    }
    $inst swapMaster $master
    estimate_parasitics -placement
    set spread [arrival_spread]
    if {$spread < $best_spread} {
      set best_master [$master getName]
      set best_spread $spread
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  puts [format "post_cts: root repeater %s sized from %s to %s, register arrival spread %.1f to %.1f" \
    [$inst getName] $start $best_master $start_spread $best_spread]
}
estimate_parasitics -placement
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}

# port budgets count from the tree's mean arrival, so the constraints are read again over the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(L2F_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
