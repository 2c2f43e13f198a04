source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_b.odb 6_released.sdc
set_dont_use $::env(DONT_USE_CELLS)

# the routed wires as the sign-off extracts them, one read for each corner
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(L2F_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set block [ord::get_db_block]
set db [ord::get_db]

# The repair may touch only what the change made: the start layout's cells and the nets that the change left alone
# are held, so that no start cell is resized or moved.
set start_cells {}
foreach name [split [string trim [read [open $::env(ECO_START_CELLS)]]] "\n"] {
  dict set start_cells $name 1
}
set changed_nets {}
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] "\n"] {
  dict set changed_nets $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $changed_nets [$net getName]]} {
    lappend held_nets $net
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set removed [llength [split [string trim [read [open $::env(ECO_REMOVED)]]] "\n"]]
if {[llength $held_cells] + $removed != [dict size $start_cells]} {
  error "eco_b_repair: [llength $held_cells] start cells found and $removed removed, of [dict size $start_cells]"
}
puts "eco_b_repair: [llength $held_cells] start cells and [llength $held_nets] nets held"

# The change's cells start in the fastest flavour: their paths run from the queues through the completion choice
# back into the queues, which the flow built close to the clock, and synthesis gave them mostly LVT. They are few
# beside the SLVT share's limit.
set flavoured 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> function flavour]} continue
  set fast [$db findMaster ${function}_ASAP7_75t_SL]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr flavoured
  }
}
puts "eco_b_repair: $flavoured cells of the change set to SLVT"

set start_state {}
foreach inst $held_cells {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair rounds: each round's new cells and wires are extracted and timed again, and a further round
# runs while setup or hold still fails, three at most.
source $::env(ECO_REPAIR_SETTINGS)
close [open $::env(ECO_REPAIR_TOUCHED) w]
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_eco_b_round.spef
    read_spef -corner slow $::env(RESULTS_DIR)/5_eco_b_round.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_eco_b_round.spef
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "eco_b_repair: after round [expr {$round - 1}], setup [format %.2f $setup], hold [format %.2f $hold]"
    if {$setup >= 0 && $hold >= 0} break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  # The first round times the change's nets on placement estimates, on which the repair may also rebuild the logic
  # of a cone: on the extracted wires it changed a few cells at a time and left the 1,100 MHz part 45.9 ps short.
  if {$round == 1} {
    estimate_parasitics -placement
  }
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$eco_repair_options

  # The repair can still shift a held cell by a site (hold37844 in the first trial), so start cells go back to where
  # they stood before the new ones are legalized.
  set restored 0
  foreach inst $held_cells {
    lassign [dict get $before [$inst getName]] master location
    if {[$inst getLocation] ne $location} {
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "eco_b_repair: $restored start cells put back in place"

  # only new and resized cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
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
  set touched_file [open $::env(ECO_REPAIR_TOUCHED) a]
  foreach net [dict keys $touched] {
    puts $touched_file [$net getName]
  }
  close $touched_file
  puts "eco_b_repair: round $round, $changed cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_b_repair_${round}_drc.rpt -verbose 1
}

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_b_repair.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_b_repair.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_b_repair.spef
report_worst_slack -max
report_worst_slack -min
set moved 0
foreach inst $held_cells {
  lassign [dict get $start_state [$inst getName]] master location
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
    puts "eco_b_repair: FAIL, [$inst getName] moved or resized"
    incr moved
  }
}
if {$moved} {
  error "eco_b_repair: $moved start cells moved or resized"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_b_repair.odb
