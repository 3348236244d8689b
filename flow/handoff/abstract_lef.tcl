# Top abstract view

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Find the edge of each signal pin and how deep the pins of each layer reach
set depth [dict create]
set edge_count [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set reach [expr {[$box xMax] - [$die xMin]}]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set reach [expr {[$die xMax] - [$box xMin]}]
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set reach [expr {[$box yMax] - [$die yMin]}]
      } else {
        utl::error FLW 930 "pin [$port getName] is not on the west, east or south edge"
      }
      if {![dict exists $depth $layer $edge] || [dict get $depth $layer $edge] < $reach} {
        dict set depth $layer $edge $reach
      }
      dict incr edge_count "$edge $layer"
    }
  }
}
dict for {key count} $edge_count {
  puts "Abstract: $count pins on [lindex $key 1] at the [lindex $key 0] edge"
}

# Collect the supply pins' shapes
set supply_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Collect the supply straps above the top signal layer that are no pins
# Those layers get the straps as drawn in place of a full cover, so that the
# chip's own wiring can pass between them.
set top_layer [$tech findLayer $::env(HANDOFF_OBS_LAYER)]
set top_level [$top_layer getRoutingLevel]
set straps [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_level} continue
      set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape in $supply_pins} continue
      dict lappend straps [$layer getName] [lrange $shape 1 end]
    }
  }
}

# Write the pins, with every layer in use blocked over the outline
set raw $::env(HANDOFF_OUT).occupied
write_abstract_lef -bloat_occupied_layers $raw
set input [open $raw r]
set lines [split [read $input] "\n"]
close $input
file delete $raw

# Split the written obstructions by layer
set head {}
set tail {}
set layers {}
set covers [dict create]
set section head
foreach line $lines {
  set words [string trim $line]
  if {$section eq "head" && $words eq "OBS"} {
    set section obs
    continue
  }
  if {$section eq "obs"} {
    if {$words eq "END"} {
      set section tail
    } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $words -> layer]} {
      lappend layers $layer
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x0 y0 x1 y1]} {
      dict lappend covers $layer [list $x0 $y0 $x1 $y1]
    }
    continue
  }
  lappend $section $line
}
if {$section ne "tail"} {
  utl::error FLW 931 "no obstructions in the written abstract"
}

# Draw the covers back from the edges that carry pins on their layer
# The margin beyond the pins' depth is the one of the lane's abstract.
set margin [expr {round(0.2 * $dbu)}]
set obs [list "  OBS"]
foreach layer $layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > $top_level} {
    if {[dict exists $straps $layer]} {
      lappend obs "    LAYER $layer ;"
      foreach strap [dict get $straps $layer] {
        lappend obs "      RECT [join [lmap value $strap {microns $value}]] ;"
      }
      puts "Abstract: $layer blocked by [llength [dict get $straps $layer]] supply straps"
    } else {
      puts "Abstract: $layer left to the supply pins"
    }
    continue
  }
  lappend obs "    LAYER $layer ;"
  foreach cover [dict get $covers $layer] {
    lassign $cover x0 y0 x1 y1
    if {[dict exists $depth $layer west]} {
      set x0 [microns [expr {[$die xMin] + [dict get $depth $layer west] + $margin}]]
    }
    if {[dict exists $depth $layer east]} {
      set x1 [microns [expr {[$die xMax] - [dict get $depth $layer east] - $margin}]]
    }
    if {[dict exists $depth $layer south]} {
      set y0 [microns [expr {[$die yMin] + [dict get $depth $layer south] + $margin}]]
    }
    lappend obs "      RECT $x0 $y0 $x1 $y1 ;"
  }
}
lappend obs "  END"

# Write the abstract
set output [open $::env(HANDOFF_OUT) w]
puts $output [join [concat $head $obs $tail] "\n"]
close $output
puts "Abstract: wrote $::env(HANDOFF_OUT)"
