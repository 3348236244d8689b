# Reserved M6 bands

# Return the M6 track centres of the block, in database units
proc lane_m6_tracks {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M6]
  set grid [$block findTrackGrid $layer]
  return [lsort -integer [$grid getGridY]]
}

# Return each band as {low high} in database units
# Bands are centred at (2b + 1) / 2B of the track count, so that they spread
# evenly over the height, and each spans LANE_BAND_TRACKS whole tracks.
proc lane_bands {} {
  set tracks [lane_m6_tracks]
  set count [llength $tracks]
  set band_count $::env(LANE_BANDS)
  set width $::env(LANE_BAND_TRACKS)
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set bands {}
  for {set band 0} {$band < $band_count} {incr band} {
    set centre [expr {int(round($count * (2 * $band + 1) / (2.0 * $band_count)))}]
    set first [expr {$centre - $width / 2}]
    set last [expr {$first + $width - 1}]
    set low [expr {[lindex $tracks $first] - $pitch / 2}]
    set high [expr {[lindex $tracks $last] + $pitch / 2}]
    lappend bands [list $low $high]
  }
  return $bands
}

# Tell whether a span in database units touches a band
proc lane_in_band {low high {clearance 0}} {
  foreach band [lane_bands] {
    lassign $band band_low band_high
    if {$high > $band_low - $clearance && $low < $band_high + $clearance} {
      return 1
    }
  }
  return 0
}
