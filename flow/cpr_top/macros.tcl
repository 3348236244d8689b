# Lane and deskew macro placement

source $::env(TOP_FLOW_DIR)/geometry.tcl

# Find the macros by their masters
set lanes {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "cpr_lane" && [regexp {u_lane(\d)} $name -> lane]} {
    dict set lanes $lane $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {u_deskew(\d).*g_macro\\?\[(\d)} $name -> lane macro]} {
    dict set regfiles $lane $macro $inst
  }
}
if {[dict size $lanes] != 4 || [dict size $regfiles] != 4} {
  utl::error FLW 901 "expected 4 lanes and 4 deskew sets, found [dict size $lanes] and [dict size $regfiles]"
}
puts "Macro placement: 4 lanes and 4 sets of deskew register files"

puts [format "Macro placement: lane %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $lane_width $lane_height $spine $channel]

# Place the lanes about the spine
# The south row is mirrored about its x axis, so that every lane's clock
# pin faces the channel.
set lane_places [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y R0] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y MX]]
dict for {lane place} $lane_places {
  lassign $place x y orientation
  set inst [dict get $lanes $lane]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Macro placement: u_lane%d at (%.3f, %.3f) %s" $lane $x $y $orientation]
}

# Tell whether an M5 track lies within a span in microns
proc top_m5_track_within {low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
  expr {$origin + $first * $step <= $high * $dbu}
}

# Stack each lane's deskew macros in the spine beside its outputs
# Lanes 0 and 2 use the west column with pins west, lanes 1 and 3 the east
# column mirrored so that the pins face east.
set gap $::env(TOP_MACRO_GAP)
set spacing $::env(TOP_MACRO_SPACING)
dict for {lane macros} $regfiles {
  set first [dict get $macros 0]
  set width [microns [[$first getMaster] getWidth]]
  set height [microns [[$first getMaster] getHeight]]
  set stack [expr {3 * $height + 2 * $spacing}]
  set row_y [lindex [dict get $lane_places $lane] 1]
  set base [snap [expr {$row_y + ($lane_height - $stack) / 2}] 0.270]
  if {$lane % 2 == 0} {
    set x [snap [expr {$spine_west + $gap}] 0.054]
    set orientation R0
    set pin_edge 0.0
  } else {
    # Round toward the lanes, so that the gap stays within the plain channel
    set x [expr {[snap [expr {$spine_east - $gap - $width}] 0.054] + 0.054}]
    set orientation MY
    set pin_edge [expr {$width - 0.024}]
  }

  # Keep M5 tracks off the pins' edge
  # The pins are 24 nm wide. Where an M5 track crossed them, the router
  # reached them through vias whose M4 ends met the macro's M4 rails, and
  # left some 1,700 markers along that column, so the column steps a site
  # toward its lanes, which keeps the gap within the 12 um of a plain
  # channel, until no M5 track lies over its pins.
  while {[top_m5_track_within [expr {$x + $pin_edge}] [expr {$x + $pin_edge + 0.024}]]} {
    set x [expr {$lane % 2 == 0 ? $x - 0.054 : $x + 0.054}]
  }
  foreach macro {0 1 2} {
    set inst [dict get $macros $macro]
    set y [snap [expr {$base + $macro * ($height + $spacing)}] 0.270]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "Macro placement: deskew %d.%d at (%.3f, %.3f) %s" $lane $macro $x $y $orientation]
  }

}

# Keep the last FEC stage beside the east edge
# The middle stage drives the wire over the east lane with a whole cycle,
# and the last stage leaves the port its 404 ps. Other cells may share the
# strip, since the port buffers stand there too.
set fec_x [expr {$east_x + $lane_width}]
set fec_region [odb::dbRegion_create $block fec_last_stage]
odb::dbBox_create $fec_region \
  [expr {round($fec_x * $dbu)}] [expr {round($south_y * $dbu)}] \
  [$die xMax] [expr {round(($north_y + $lane_height) * $dbu)}]
set fec_group [odb::dbGroup_create $fec_region fec_last_stage]
set fec_count 0
foreach inst [$block getInsts] {
  if {[string match {u_fec_output.fec_*} [$inst getName]]} {
    $fec_group addInst $inst
    incr fec_count
  }
}
puts [format "Macro placement: %d last-stage FEC registers kept east of %.3f um" $fec_count $fec_x]
