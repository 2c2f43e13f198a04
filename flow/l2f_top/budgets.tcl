source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# the ECO's routed wires as the sign-off extracts them
read_spef -corner slow $::env(BUDGET_SPEF)
read_spef -corner fast $::env(BUDGET_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(L2F_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] bank_budgets.tcl]

# only the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets at new or moved cells are routed again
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
puts "budgets: $changed cells new or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_budgets_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_budgets.odb
