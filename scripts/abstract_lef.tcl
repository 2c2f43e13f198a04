# the abstract with exact shapes keeps every M1 to M5 shape of the partition; the top needs its pins, M6 as it is,
# so that the reserved tracks between the partition's own wires stay free, and the lower layers closed, M4 but for
# the strip along the west edge that holds the signal pins. In that strip the partition's own M4 wires of other
# nets stay as they are drawn: top-16 left a via's M4 patch 36 nm from the end of such a wire (req_data[663] of
# u_bank2, 37 nm inside the edge), which the router could not see in an open strip and the deck marks (M4.S.2).
lassign $argv exact_file out_file
set closed {M1 M2 M3 M4 M5}
set pin_strip 0.5

set input [open $exact_file]
set lines [split [read $input] "\n"]
close $input

# M4 shapes: the pins', and the obstructions that reach into the strip
set pin_rects {}
set strip_rects {}
set owner ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> owner]} continue
  if {[regexp {^\s*OBS\s*$} $line]} {
    set owner OBS
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {$layer eq "M4" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x1 y1 x2 y2]} {
    if {$owner eq "OBS"} {
      if {$x1 < $pin_strip} {
        lappend strip_rects [list $x1 $y1 $x2 $y2]
      }
    } elseif {$owner ne ""} {
      lappend pin_rects [list $x1 $y1 $x2 $y2]
    }
  }
}
if {![llength $pin_rects]} {
  error "abstract_lef: no M4 pin shape found in $exact_file"
}

# a wire of a pin's own net overlaps the pin and is left out, so that the pin stays open to the top
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
set strip_kept {}
foreach rect $strip_rects {
  set free 1
  foreach pin $pin_rects {
    if {[overlaps $rect $pin]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend strip_kept $rect
  }
}
if {![llength $strip_kept]} {
  error "abstract_lef: no M4 wire of the partition found in the pin strip of $exact_file"
}

# the die from the macro's size
set size ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
    set size [list $width $height]
    break
  }
}
if {$size eq ""} {
  error "abstract_lef: no SIZE in $exact_file"
}
lassign $size width height

set output [open $out_file w]
set in_obs 0
set layer ""
set kept 0
foreach line $lines {
  if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $output $line
    foreach name $closed {
      set left [expr {$name eq "M4" ? $pin_strip : 0}]
      puts $output "      LAYER $name ;"
      puts $output [format "        RECT  %.3f 0 %.3f %.3f ;" $left $width $height]
      if {$name eq "M4"} {
        foreach rect $strip_kept {
          puts $output "        RECT  [join $rect { }] ;"
        }
      }
    }
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      puts $output $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "M6"} {
        puts $output $line
      }
    } elseif {$layer eq "M6"} {
      puts $output $line
      incr kept
    }
    continue
  }
  puts $output $line
}
close $output
if {$kept == 0} {
  error "abstract_lef: no M6 obstruction found in $exact_file"
}
puts "abstract_lef: $closed closed, [llength $strip_kept] of [llength $strip_rects] M4 shapes in the pin strip and $kept M6\
  shapes kept"
