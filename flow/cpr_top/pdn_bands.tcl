# Lane bands kept free of the top's M6 straps

# Return the M6 bands over each lane as boxes in database units
# The bands are the gaps between the lane view's M6 obstructions.
proc top_lane_bands {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cpr_lane"} continue
    set blocked {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6"} continue
      lappend blocked [list [$obstruction yMin] [$obstruction yMax]]
    }
    set height [$master getHeight]
    set gaps {}
    set top 0
    foreach range [lsort -integer -index 0 $blocked] {
      lassign $range low high
      if {$low - $top >= $dbu} {
        lappend gaps [list $top $low]
      }
      set top [expr {max($top, $high)}]
    }
    if {$height - $top >= $dbu} {
      lappend gaps [list $top $height]
    }
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach gap $gaps {
      lassign $gap low high
      if {$flipped} {
        lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
      }
      lappend boxes [list [$box xMin] [expr {[$box yMin] + $low}] [$box xMax] [expr {[$box yMin] + $high}]]
    }
  }
  return $boxes
}

# Block M6 over the bands while the grid is built, then free it for signals
# The grid's M6 straps would otherwise cross the lanes in the bands, where
# the top's signals need the tracks: at a 2.7 um pitch they took 23% of a
# band.
proc top_block_bands {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set ::top_band_blockages {}
  foreach box [top_lane_bands] {
    lappend ::top_band_blockages [odb::dbObstruction_create $block $layer {*}$box]
  }
  puts "Lane bands: [llength $::top_band_blockages] M6 bands blocked for the grid"
}

proc top_free_bands {} {
  foreach obstruction $::top_band_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "Lane bands: [llength $::top_band_blockages] M6 bands freed"
}

# Remove the thin V6 arrays that the grid leaves beside a full one
# Where a lane grid's edge cuts an M6 strap of the top's own grid, the grid
# generator adds one-row arrays on the strap's edges next to the full array
# of the crossing, closer to it than V6 spacing allows (V6.S.1-2-3).
proc top_remove_sliver_vias {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.3 * $dbu)}]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      set full {}
      set thin {}
      foreach shape [$wire getWires] {
        if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
        set name [[$shape getBlockVia] getName]
        if {![string match via6_7_* $name]} continue
        lassign [$shape getViaXY] x y
        if {[regexp {^via6_7_\d+_48_} $name]} {
          lappend thin [list $shape $x $y]
        } else {
          lappend full [list $x $y]
        }
      }
      foreach entry $thin {
        lassign $entry shape x y
        foreach other $full {
          lassign $other ox oy
          if {$ox == $x && abs($oy - $y) <= $reach} {
            odb::dbSBox_destroy $shape
            incr removed
            break
          }
        }
      }
    }
  }
  puts "Grid: $removed thin V6 arrays beside full ones removed"
}
