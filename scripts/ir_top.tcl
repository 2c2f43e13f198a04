set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set bank_master l2f_bank
set bank_watts [expr {$::env(IR_BANK_MW) / 1000.0}]

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# layer and via resistance
# The kit's technology LEF gives no resistance on any layer, so M1 to M7 and the vias take the platform's values and
# M8 and M9 the top's own. Those values are per micron in kilohms, which no library has set here.
set_cmd_units -resistance kOhm -distance um
if {[sta::unit_scale resistance] != 1000.0 || [sta::unit_scale distance] != 1e-6} {
  error "ir_top: the command units are not kilohm and micron"
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(IR_LAYER_RC)

# instance power from the power table
set power_file [open $::env(IR_POWER)]
set header [split [gets $power_file] "\t"]
set columns {}
foreach column {instance cell total_w} {
  set index [lsearch -exact $header $column]
  if {$index < 0} {
    error "ir_top: no column $column in $::env(IR_POWER)"
  }
  lappend columns $index
}
set table {}
set line_number 1
while {[gets $power_file line] >= 0} {
  incr line_number
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $header]} {
    error "ir_top: $::env(IR_POWER) line $line_number has [llength $fields] fields, not [llength $header]"
  }
  lassign [lmap index $columns {lindex $fields $index}] name cell watts
  if {![string is double -strict $watts] || $watts < 0} {
    error "ir_top: $::env(IR_POWER) line $line_number gives '$watts' watts"
  }
  dict set table $name [list $cell $watts]
}
close $power_file
if {![dict size $table]} {
  error "ir_top: $::env(IR_POWER) holds no instance"
}

# Every instance gets a power, zero where the table has none, so that no computed figure slips in. An instance
# that the table lacks is counted with the mean power of its cell in the table, as an estimate of what is left out.
set cell_sum {}
set cell_count {}
set table_watts 0.0
dict for {name entry} $table {
  lassign $entry cell watts
  if {$cell ne $bank_master} {
    set table_watts [expr {$table_watts + $watts}]
  }
  dict incr cell_count $cell
  if {![dict exists $cell_sum $cell]} {
    dict set cell_sum $cell 0.0
  }
  dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $watts}]
}

set banks {}
set counts [dict create instances 0 matched 0 resized 0 unpowered 0 unpowered_logic 0 unpowered_unknown_cell 0]
set sums [dict create cells_w 0.0 unpowered_estimate_w 0.0 stale_w 0.0]
set seen {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  dict incr counts instances
  if {$cell eq $bank_master} {
    lappend banks $inst
    set watts $bank_watts
  } elseif {[dict exists $table $name]} {
    lassign [dict get $table $name] listed watts
    dict incr counts matched
    if {$listed ne $cell} {
      dict incr counts resized
    }
    dict set sums cells_w [expr {[dict get $sums cells_w] + $watts}]
  } else {
    set watts 0.0
    dict incr counts unpowered
    if {![dict exists $cell_sum $cell]} {
      dict incr counts unpowered_unknown_cell
    } elseif {[dict get $cell_sum $cell] > 0} {
      dict incr counts unpowered_logic
      dict set sums unpowered_estimate_w [expr {[dict get $sums unpowered_estimate_w] +
        [dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
    }
  }
  dict set seen $name 1
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
set stale 0
dict for {name entry} $table {
  if {![dict exists $seen $name]} {
    incr stale
    dict set sums stale_w [expr {[dict get $sums stale_w] + [lindex $entry 1]}]
  }
}
if {[llength $banks] != 4} {
  error "ir_top: [llength $banks] instances of $bank_master, not 4"
}

set summary [open $out/summary.tsv w]
puts $summary "item\tvalue"
puts $summary "dbu_per_micron\t[$block getDbUnitsPerMicron]"
dict for {item value} $counts {
  puts $summary "$item\t$value"
}
puts $summary "stale\t$stale"
puts $summary "banks\t[llength $banks]"
puts $summary "bank_w\t$bank_watts"
puts $summary "table_w\t$table_watts"
dict for {item value} $sums {
  puts $summary "$item\t$value"
}
close $summary

# each bank's supply pin shapes and outline, in microns at the top
set shapes [open $out/banks.tsv w]
puts $shapes "instance\tnet\tlayer\txmin\tymin\txmax\tymax"
foreach inst $banks {
  set box [$inst getBBox]
  puts $shapes [join [list [$inst getName] outline - {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax]] {expr {$value / $micron}}]] "\t"]
  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      error "ir_top: [$inst getName]/$net is not on the net $net"
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $shapes [join [list [$inst getName] $net [$layer getName] {*}[lmap value [list [$rect xMin] [$rect yMin] \
        [$rect xMax] [$rect yMax]] {expr {$value / $micron}}]] "\t"]
    }
  }
}
close $shapes

# each net's network, fed at the bump points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -error_file $out/$net.connectivity.txt \
    -voltage_file $out/$net.voltage.csv
  write_pg_spice -net $net -vsrc $out/$net.vsrc $out/$net.sp
}
