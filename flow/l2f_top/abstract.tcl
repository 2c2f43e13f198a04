read_db $::env(ODB_FILE)

# The chip's bumps land on the M9 straps, so each supply pin is the whole of its net's M9 straps rather than the
# strap ends at the die's edge. M9 holds nothing else, so it is left out of the obstructions below.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "abstract: $name has no supply pin"
  }
  set pin [odb::dbBPin_create $port]
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "abstract: $name has no M9 strap"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name pin on $straps M9 straps"
}
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).full

# the obstruction over all of M9 goes
set source [open $::env(LEF_FILE).full]
set lines [split [read $source] "\n"]
close $source
set at [lsearch -exact $lines "    LAYER M9 ;"]
if {$at < 0 || ![regexp {^\s+RECT\s} [lindex $lines $at+1]] || [regexp {^\s+RECT\s} [lindex $lines $at+2]]} {
  error "abstract: no single M9 obstruction found in $::env(LEF_FILE).full"
}
set target [open $::env(LEF_FILE) w]
puts -nonewline $target [join [lreplace $lines $at $at+1] "\n"]
close $target
file delete $::env(LEF_FILE).full
