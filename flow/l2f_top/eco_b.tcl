source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_released.odb 6_released.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# every start cell as it stands
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

set start_file [open $::env(ECO_START_CELLS) w]
foreach name [dict keys $before] {
  puts $start_file $name
}
close $start_file

remove_fillers
global_route -start_incremental

# the edit list that scripts/eco_cone.py derived from revision B's netlist
set new_cells {}
set new_registers {}
set new_nets {}
set reconnected {}
set old_nets {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_b: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b: no cell $name"
  }
  return $inst
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_b: no master $master_name"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

# new registers become scan flops, as the flow's scan swap makes every flop
proc eco_register {name master_name} {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size flavour]} {
    error "eco_b: $master_name has no scan twin"
  }
  set master [$::db findMaster SDFHx${size}_$flavour]
  # the database keeps the brackets of a flat register name escaped, as the netlist reader stored the others; an
  # unescaped name is written differently to the DEF and the netlist, and their parasitics then do not match
  set inst [odb::dbInst_create $::block $master [string map {\[ \\[ \] \\]} $name]]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_b: net $name exists already"
  }
  lappend ::new_nets [odb::dbNet_create $::block $name]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_b: no pin $inst_name/$pin"
  }
  $iterm connect [find_net $net_name]
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco_b: $inst_name/$pin is not connected"
  }
  dict set ::old_nets $old 1
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend ::reconnected $iterm
}

source $::env(ECO_EDITS)
global_connect
puts "eco_b: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $reconnected] pins reconnected"

# logic that the reconnected pins no longer read, back to the cells that still have a load elsewhere
proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

set removed {}
set todo [dict keys $old_nets]
while {[llength $todo]} {
  set todo [lassign $todo net]
  if {[loaded $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict exists $removed [$driver getName]]} continue
  set type [[$driver getMaster] getType]
  set name [[$driver getMaster] getName]
  if {$type ne "CORE" || [regexp {^(SDF|DFF|ICG|TIE)} $name]} {
    error "eco_b: [$driver getName] ($name) would be left without a load"
  }
  set unloaded 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
      set unloaded 0
    }
  }
  if {!$unloaded} continue
  dict set removed [$driver getName] $name
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      dict set old_nets $input 1
      lappend todo $input
    }
  }
  foreach iterm [$driver getITerms] {
    set output [$iterm getNet]
    if {[$iterm isOutputSignal] && $output ne "NULL"} {
      dict set old_nets $output 1
    }
  }
  odb::dbInst_destroy $driver
}
set emptied 0
foreach net [dict keys $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset old_nets $net
    odb::dbNet_destroy $net
    incr emptied
  }
}
set removed_file [open $::env(ECO_REMOVED) w]
dict for {name master} $removed {
  puts $removed_file "$name $master"
}
close $removed_file
puts "eco_b: [dict size $removed] cells that nothing reads any more removed, $emptied nets with them"

# New cells start where the cells that they connect to stand, each at the mean of its released neighbours and of
# the new cells beside it, and are then legalized with every start cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set anchors {}
set neighbours {}
foreach inst $new_cells {
  set points {}
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      # an input looks at its driver alone, an output at its loads
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      if {[lsearch -exact $new_cells $other_inst] >= 0} {
        lappend near $other_inst
      } elseif {[dict exists $before [$other_inst getName]]} {
        lappend points [centre $other_inst]
      }
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $near
}

set all_points [concat {*}[dict values $anchors]]
if {[llength $all_points] == 0} {
  error "eco_b: the new cells connect to no start cell"
}
set sum_x 0.0
set sum_y 0.0
foreach point $all_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
set position {}
foreach inst $new_cells {
  dict set position $inst $start
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [dict get $anchors $inst]
    foreach other [dict get $neighbours $inst] {
      lappend points [dict get $position $other]
    }
    if {[llength $points] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set position $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# each new register on the clock leaf of the nearest register of the completion logic, with its scan enable, and the
# new registers into that register's chain just ahead of it
set fence_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_fill\.u_fence\.} [$inst getName]] && [dict exists $before [$inst getName]]
      && [regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend fence_registers $inst
  }
}
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach register $new_registers {
  set leaf [nearest $register $fence_registers]
  [$register findITerm CLK] connect [[$leaf findITerm CLK] getNet]
  [$register findITerm SE] connect [[$leaf findITerm SE] getNet]
  puts "eco_b: [$register getName] on [[[$leaf findITerm CLK] getNet] getName] beside [$leaf getName]"
}

set follower [nearest [lindex $new_registers end] $fence_registers]
set scan_in [$follower findITerm SI]
set previous [$scan_in getNet]
dict set old_nets $previous 1
foreach register $new_registers {
  [$register findITerm SI] connect $previous
  set previous [[$register findITerm QN] getNet]
}
$scan_in disconnect
$scan_in connect $previous
puts "eco_b: [llength $new_registers] registers put into the chain ahead of [$follower getName]"

# wires of every net at a new or reconnected pin, or that lost a cell, are taken up and routed again
set touched $old_nets
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $::env(ECO_TOUCHED) w]
foreach net [dict keys $touched] {
  puts $touched_file [$net getName]
}
close $touched_file
puts "eco_b: [dict size $touched] nets routed again"

global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_b_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# start cells that moved: none may
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location
  if {[$inst getLocation] ne $location} {
    puts "eco_b: FAIL, $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco_b: $moved start cells moved"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_b.odb
