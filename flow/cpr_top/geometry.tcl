# Top level floorplan geometry

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set strip $::env(TOP_PORT_STRIP)
set east_strip $::env(TOP_EAST_STRIP)
set channel $::env(TOP_ROW_CHANNEL)

# Hooks are sourced inside procedures, so procedures here share no variables
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

# Snap a coordinate down to a pitch
proc snap {value pitch {offset 0.0}} {
  expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}
}

# Size the rows and the spine from the lane outline
set lane_master [[ord::get_db] findMaster cpr_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set spine [expr {$die_width - $strip - $east_strip - 2 * $lane_width}]

# Row and column origins
# Row origins sit on the M6 track grid, so that the lanes' pins meet the
# top's tracks in both orientations.
set west_x [snap $strip 0.048]
set east_x [snap [expr {$strip + $lane_width + $spine}] 0.048]
set south_y [expr {[snap $strip 0.064] + 0.032}]
set north_y [snap [expr {$south_y + $lane_height + $channel}] 0.064]
set spine_west [expr {$west_x + $lane_width}]
set spine_east $east_x
