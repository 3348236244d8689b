# Layout tool settings for the ECO stages

# Keep the logic
# An ECO may size, buffer and clone, but rebuilding cones changes the logic
# that its frozen table holds: at high effort, setup repair rebuilt 5,686
# register cones of the lane in the first routed ECO run. The setting is
# kept in the database, so the later stages hold to it too.
set_opt_config -keep_logic 1

# Repair without moving cells, where the ECO's settings ask for it
# Setup repair moves cells that it sizes, and run eco-lane-04 so moved 25,586
# start cells, 11,391 of them mirrored, although legalization held them. The
# top needs those moves: without them its routed setup missed by 80 ps on the
# deskew macros' paths to the FEC output (run eco-top-07).
if {[info exists ::env(ECO_SKIP_CELL_MOVES)] && $::env(ECO_SKIP_CELL_MOVES)
    && [info commands ::eco_stock_repair_timing] eq ""} {
  rename ::repair_timing ::eco_stock_repair_timing
  proc ::repair_timing {args} {
    uplevel 1 [list ::eco_stock_repair_timing {*}$args -skip_cell_moves]
  }
}
