package require json

set level $::env(TARGETS_LEVEL)
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

# an item whose input is missing fails with the reason
proc missing {names reason} {
  foreach name $names {
    result $name 0 "not measured: $reason"
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc signal_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# the layout of the level
set def_items [expr {$level eq "l2f_bank" ? {slvt_share outline utilization reserved_m6 pin_sides}
  : {slvt_share channels pin_sides bank_pin_edges}}]
set layout_read 0
set absent [lmap file [concat $::env(DEF_FILE) $::env(MACRO_LEFS)] {expr {[file exists $file] ? [continue] : $file}}]
if {[llength $absent]} {
  missing $def_items "[join $absent {, }] missing"
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set layout_read 1
}

if {$layout_read} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Vt mix: the level's own cells with a signal pin, so taps, fill and decap cells are not counted
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![signal_cell $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    result slvt_share 0 "no cells found"
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    result slvt_share [expr {$share <= 25.0}] [format "%d of %d cells SLVT, %.1f%% (25%% at most)" $slvt $cells $share]
  }
}

# the partition
if {$level eq "l2f_bank" && $layout_read} {

  # The core as the flow sets it, since the rows leave out the macro columns and the band between the macro rows.
  set core {}
  set config [open $::env(CONFIG)]
  foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+CORE_AREA\s*\??=\s*(.*?)\s*$} $line -> core
  }
  close $config
  if {[llength $core] != 4} {
    error "check_targets: $::env(CONFIG) sets no CORE_AREA"
  }
  lassign $core core_x1 core_y1 core_x2 core_y2

  # outline: about 1.4 to 1, height to width, within the 1.3 to 1.5 that the plan allows
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  set ratio [expr {$core_height / $core_width}]
  result outline [expr {$ratio >= 1.3 && $ratio <= 1.5}] \
    [format "core %.3f x %.3f um, height to width %.2f (1.3 to 1.5), die %.3f x %.3f um" \
      $core_width $core_height $ratio [um [$die dx]] [um [$die dy]]]

  # utilization: the synthesized cells and the macros over the core at the start, and the routed cells and macros
  set core_area [expr {$core_width * $core_height}]
  set macro_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    }
    if {[signal_cell $master]} {
      set placed_area [expr {$placed_area + $area}]
    }
  }
  set netlist_file $::env(SYNTH_NETLIST)
  if {![file exists $netlist_file]} {
    result utilization 0 "not measured: $netlist_file does not exist"
  } else {
    set db [ord::get_db]
    set synthesized 0.0
    set unknown {}
    set netlist [open $netlist_file]
    foreach line [split [read $netlist] "\n"] {
      if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($} $line -> cell name] && $cell ni {module input output wire}} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
          lappend unknown $cell
        } elseif {![$master isBlock]} {
          set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
    }
    close $netlist
    set start [expr {100.0 * ($synthesized + $macro_area) / $core_area}]
    set final [expr {100.0 * $placed_area / $core_area}]
    result utilization [expr {![llength $unknown] && abs($start - 53.0) <= 1.0}] \
      [format "start %.1f%% (53%% +- 1), routed %.1f%% of %.0f um2 (cells with a signal pin and macros)%s" \
        $start $final $core_area [expr {[llength $unknown] ? ", no LEF for [lsort -unique $unknown]" : ""}]]
  }

  # Every third M6 track belongs to the top: 0.016 + 0.192 j um from the die's lower edge. No M6 shape of the
  # partition, vias' M6 enclosures included, may come within a wire and its spacing (0.048 um) of one.
  set dbu [$block getDbUnitsPerMicron]
  set m6 [[ord::get_db_tech] findLayer M6]
  set step [expr {round(0.192 * $dbu)}]
  set offset [expr {[$die yMin] + round(0.016 * $dbu)}]
  set clearance [expr {round(0.048 * $dbu)}]

  # the M6 boxes of a via whose bounding box lies at box
  proc via_m6 {via box m6} {
    set bounds [$via getBBox]
    set dx [expr {[$box xMin] - [$bounds xMin]}]
    set dy [expr {[$box yMin] - [$bounds yMin]}]
    set found {}
    foreach cut [$via getBoxes] {
      if {[$cut getTechLayer] eq $m6} {
        lappend found [list [expr {[$cut yMin] + $dy}] [expr {[$cut yMax] + $dy}] [$cut getTechLayer]]
      }
    }
    return $found
  }
  proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return $via
  }

  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend spans {*}[via_m6 $via $box $m6]
        } elseif {[$box getTechLayer] eq $m6} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lappend spans {*}[via_m6 [shape_via $shape] $shape $m6]
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set covering {}
  foreach span $spans {
    lassign $span low high
    set first [expr {max(int(floor(double($low - $clearance - $offset) / $step)) + 1, 0)}]
    set track [expr {$offset + $first * $step}]
    if {$track < $high + $clearance && $track < [$die yMax]} {
      lappend covering [format %.3f [um $track]]
    }
  }
  set reserved [expr {([$die yMax] - $offset) / $step + 1}]
  set covered [lsort -unique -real $covering]
  result reserved_m6 [expr {[llength $spans] > 0 && ![llength $covered]}] \
    [format "%d M6 shapes of the partition, %d of %d reserved tracks reached%s" [llength $spans] \
      [llength $covered] $reserved [expr {[llength $covered] ? ", first at y [lrange $covered 0 4] um" : ""}]]

  # pins: every signal pin on the long west edge
  set stray {}
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != [$die xMin]} {
          lappend stray [$bterm getName]
        }
      }
    }
  }
  set stray [lsort -unique $stray]
  result pin_sides [expr {$signals > 0 && ![llength $stray]}] \
    [string trim "$signals signal pins, [llength $stray] off the west edge [lrange $stray 0 4]"]
}

# the top
if {$level eq "l2f_top" && $layout_read} {

  # each instance's pin edge, from where its signal pins lie
  proc pin_edge {inst} {
    set box [$inst getBBox]
    set count [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
      set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      dict incr count $nearest
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0
  }

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set banks [$inst getName] [list $inst [pin_edge $inst]]
    }
  }

  # Plain channels: the gap between two instances that face each other on edges without pins. The spine, which
  # the pin edges face, is no channel.
  set channels {}
  set widest 0.0
  dict for {name entry} $banks {
    lassign $entry inst edge
    set box [$inst getBBox]
    dict for {other other_entry} $banks {
      lassign $other_entry neighbour neighbour_edge
      set far [$neighbour getBBox]
      if {[$far xMin] < [$box xMax] && [$far xMax] > [$box xMin] && [$far yMin] >= [$box yMax]} {
        set faces {north south}
        set gap [expr {[$far yMin] - [$box yMax]}]
      } elseif {[$far yMin] < [$box yMax] && [$far yMax] > [$box yMin] && [$far xMin] >= [$box xMax]} {
        set faces {east west}
        set gap [expr {[$far xMin] - [$box xMax]}]
      } else {
        continue
      }
      if {$edge eq [lindex $faces 0] || $neighbour_edge eq [lindex $faces 1]} continue
      lappend channels [format "%s-%s %.3f um" $name $other [um $gap]]
      set widest [expr {max($widest, [um $gap])}]
    }
  }
  result channels [expr {[dict size $banks] == 4 && [llength $channels] > 0 && $widest <= 12.0}] \
    "[dict size $banks] partition instances, channels: [join $channels {, }] (12 um at most)"

  # every bank's pin edge faces the spine, the vertical middle of the die
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set facing {}
  set away {}
  dict for {name entry} $banks {
    lassign $entry inst edge
    set box [$inst getBBox]
    set toward [expr {[$box xMax] <= $middle ? "east" : ([$box xMin] >= $middle ? "west" : "")}]
    if {$edge eq $toward} {
      lappend facing "$name $edge"
    } else {
      lappend away "$name $edge"
    }
  }
  result bank_pin_edges [expr {[dict size $banks] == 4 && ![llength $away]}] \
    "facing the spine: [join $facing {, }][expr {[llength $away] ? "; not facing it: [join $away {, }]" : ""}]"

  # top ports: north end for the tag pipeline, command, register, clock, reset, scan and test ports, south end for
  # read return and completion
  set sides {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(tp_|cmd_|axil_|scan_)|^(clk|rst_n|test_mode)$} $name]} {
      set expected north
    } elseif {[regexp {^(rr_|cmp_)} $name]} {
      set expected south
    } else {
      set expected none
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set gaps [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
      dict incr sides $side
      if {$side ne $expected} {
        lappend wrong "$name on $side"
      }
    }
  }
  set counts [join [lmap {side count} $sides {format "%d %s" $count $side}] {, }]
  result pin_sides [expr {[dict size $sides] > 0 && ![llength $wrong]}] \
    [string trim "$counts; [llength $wrong] on a wrong edge [lrange $wrong 0 4]"]
}

# across both levels, with the top
if {$level eq "l2f_top"} {

  # Port registers of both levels from the flat run at each corner: every one within 30 ps of the mean over both,
  # the bound that sign-off sets for one level's port registers on this kit
  foreach corner {slow fast} {
    set file $::env(FLAT_DIR)/${corner}_func/port_clocks.tsv
    if {![file exists $file]} {
      result port_clocks_$corner 0 "not measured: $file does not exist (make flat)"
      continue
    }
    set arrivals [dict create bank {} top {}]
    set table [open $file]
    gets $table
    while {[gets $table line] >= 0} {
      lassign [split $line "\t"] where instance pin early late mid
      if {![string is double -strict $mid] || ![dict exists $arrivals $where]} {
        error "check_targets: unparsed line in $file: $line"
      }
      dict lappend arrivals $where $mid
    }
    close $table
    if {![llength [dict get $arrivals bank]] || ![llength [dict get $arrivals top]]} {
      result port_clocks_$corner 0 "not measured: $file lacks the port registers of a level"
      continue
    }
    set all [concat {*}[dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst [tcl::mathfunc::max {*}[lmap time $all {expr {abs($time - $mean)}}]]
    set means [dict map {where times} $arrivals {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    result port_clocks_$corner [expr {$worst <= 30.0}] [format [join {
      "%d registers, insertion delay %.1f ps at the top's and %.1f ps at the banks' (mean %.1f ps),"
      "skew %.1f ps, worst %.1f ps from the mean (30 at most)"}] \
      [llength $all] [dict get $means top] [dict get $means bank] $mean $skew $worst]
  }

  # static drop, shared between the levels: 0.6% in the partition and 2.4% at the top, 3% in all
  set drops {}
  set absent {}
  foreach name {l2f_bank l2f_top} file [list $::env(SIGNOFF_BANK_REPORT) $::env(SIGNOFF_TOP_REPORT)] {
    if {![file exists $file]} {
      lappend absent "$name not run ($file does not exist)"
      continue
    }
    set handle [open $file]
    set report [json::json2dict [read $handle]]
    close $handle
    if {![dict exists $report figures ir_drop_pct]} {
      set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "not run"}]
      lappend absent "$name: no ir_drop_pct in $file (ir $status)"
      continue
    }
    dict set drops $name [dict get $report figures ir_drop_pct]
  }

  # the sign-off draws each bank's current along its pins from one column at the bank's centre, so the top's
  # share comes from the own analysis, which spreads it over the pins
  set own $::env(IR_TOP_OWN_REPORT)
  if {![file exists $own]} {
    lappend absent "l2f_top: own analysis not run ($own does not exist)"
  } else {
    set handle [open $own]
    set first [gets $handle]
    close $handle
    if {![regexp {^ir_top: \S+, worst static drop [0-9.]+ mV \(([0-9.]+)% of} $first -> percent]} {
      lappend absent "l2f_top: no worst drop in $own"
    } else {
      dict set drops l2f_top $percent
    }
  }
  if {[llength $absent]} {
    result ir_split 0 "not measured: [join $absent {; }]"
  } else {
    set bank [dict get $drops l2f_bank]
    set top [dict get $drops l2f_top]
    result ir_split [expr {$bank <= 0.6 && $top <= 2.4 && $bank + $top <= 3.0}] \
      [format "partition %.2f%% (0.6%%), top %.2f%% (2.4%%), together %.2f%% (3%%)" $bank $top [expr {$bank + $top}]]
  }
}

if {$failures} {
  puts "check_targets $level: FAIL ($failures)"
  exit 1
}
puts "check_targets $level: PASS"
