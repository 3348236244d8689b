# Lane abstract view

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the reserved M6 bands, which the floorplan blocked for the lane itself
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  lappend bands [list [$box yMin] [$box yMax]]
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] == 0} {
  utl::error FLW 910 "no M6 band obstructions in the placed lane"
}
puts "Abstract: [llength $bands] M6 bands"

# Find how deep the side pins reach, and the pins away from the sides
set depth 0
set windows {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6" || [$port getSigType] in {POWER GROUND}} continue
      if {[$box xMin] == [$die xMin]} {
        set depth [expr {max($depth, [$box xMax] - [$die xMin])}]
      } elseif {[$box xMax] == [$die xMax]} {
        set depth [expr {max($depth, [$die xMax] - [$box xMin])}]
      } else {
        # Open a window from the pin to the nearer edge, so the top can reach it
        set margin [expr {round(1.0 * $dbu)}]
        if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
          lappend windows [list [expr {[$box xMin] - $margin}] [$die yMin] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin / 2}]]
        } else {
          lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin / 2}] \
            [expr {[$box xMax] + $margin}] [$die yMax]]
        }
        puts "Abstract: window on M6 for [$port getName]"
      }
    }
  }
}

# Cut a window out of a list of rectangles
proc subtract {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} {
      lappend result $rect
      continue
    }
    if {$wx0 > $x0} {
      lappend result [list $x0 $y0 $wx0 $y1]
    }
    if {$wx1 < $x1} {
      lappend result [list $wx1 $y0 $x1 $y1]
    }
    set mx0 [expr {max($x0, $wx0)}]
    set mx1 [expr {min($x1, $wx1)}]
    if {$wy0 > $y0} {
      lappend result [list $mx0 $y0 $mx1 $wy0]
    }
    if {$wy1 < $y1} {
      lappend result [list $mx0 $wy1 $mx1 $y1]
    }
  }
  return $result
}

# Block M6 between the bands, clear of the side pins and the windows
set clearance [expr {$depth + round(0.2 * $dbu)}]
set left [expr {[$die xMin] + $clearance}]
set right [expr {[$die xMax] - $clearance}]
set rects {}
set low [$die yMin]
foreach band [concat $bands [list [list [$die yMax] [$die yMax]]]] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend rects [list $left $low $right $band_low]
  }
  set low $band_high
}
foreach window $windows {
  set rects [subtract $rects $window]
}
set m6_lines [list "    LAYER M6 ;"]
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  lappend m6_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
puts "Abstract: [llength $rects] M6 obstructions outside the bands"

# Write the pins, with every layer in use blocked over the outline
set raw $::env(ABSTRACT_DIR)/cpr_lane.occupied.lef
write_abstract_lef -bloat_occupied_layers $raw

# Put the M6 obstructions in place of the full M6 cover
set input [open $raw r]
set lines [split [read $input] "\n"]
close $input
set output [open $::env(ABSTRACT_DIR)/cpr_lane.lef w]
set section ""
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $words eq "LAYER M6 ;"} {
    set section m6
    continue
  } elseif {$section eq "m6" && [string match "RECT *" $words]} {
    continue
  } elseif {$section in {obs m6} && $words eq "END"} {
    puts $output [join $m6_lines "\n"]
    set section ""
  } elseif {$section eq "m6"} {
    set section obs
  }
  puts $output $line
}
close $output
file delete $raw

# Give each M6 supply strap as segments centred on the top's M7 straps
# The top's IR analysis feeds a block's current in at the centre of each of
# its pin shapes. One shape a strap put a strap's whole share at the lane's
# middle, and the drop along the strap from the top's vias to that point
# (about 25 mV at 10 mA) read as the top's. Segments the length of the top's
# M7 pitch, each centred on a crossing with the top's M7 straps of its net,
# spread the current as the lane's cells draw it. The centres are lane
# coordinates of the top's macro grid over the lanes (flow/cpr_top/pdn.tcl).
set segment_pitch 10.8
set segment_centre [dict create VDD 2.96 VSS 2.0]
set input [open $::env(ABSTRACT_DIR)/cpr_lane.lef r]
set lines [split [read $input] "\n"]
close $input
set output [open $::env(ABSTRACT_DIR)/cpr_lane.lef w]
set net ""
set layer ""
set segments 0
foreach line $lines {
  set words [string trim $line]
  if {[regexp {^PIN (VDD|VSS)$} $words -> name]} {
    set net $name
  } elseif {[string match "END VDD" $words] || [string match "END VSS" $words]} {
    set net ""
  } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $words -> name]} {
    set layer $name
  }
  if {$net ne "" && $layer eq "M6" && [regexp {^RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;$} $words -> x0 y0 x1 y1]} {
    set centre [dict get $segment_centre $net]
    set cut [expr {$centre + $segment_pitch / 2.0}]
    while {$cut <= $x0} {
      set cut [expr {$cut + $segment_pitch}]
    }
    set start $x0
    while {$cut < $x1 - 1.0} {
      puts $output [format "        RECT %.3f %s %.3f %s ;" $start $y0 $cut $y1]
      incr segments
      set start $cut
      set cut [expr {$cut + $segment_pitch}]
    }
    puts $output [format "        RECT %.3f %s %s %s ;" $start $y0 $x1 $y1]
    incr segments
    continue
  }
  puts $output $line
}
close $output
puts "Abstract: $segments M6 supply pin segments"
puts "Abstract: wrote $::env(ABSTRACT_DIR)/cpr_lane.lef"
