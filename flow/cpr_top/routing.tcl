# Top level routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Keep a quarter of M2 for pin access, and a tenth above
# The east strip takes every FEC word and the east lanes' outputs, which
# cross its edge only on the lanes' M6 bands, the row channel and the strips
# at the die edge. At 0.25 on every layer that edge was 5% short of tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.10

# Hold the top to 70% of the lanes' M6 bands
# The lane's view blocks M6 outside its bands, so the adjustment over each
# lane's outline leaves TOP_BAND_USE of the band tracks to the global router,
# under the 70% to leave room for the detailed router's doglegs.
source $::env(TOP_FLOW_DIR)/geometry.tcl
set band_adjustment [expr {1.0 - $::env(TOP_BAND_USE)}]
foreach x [list $west_x $east_x] {
  foreach y [list $south_y $north_y] {
    set_global_routing_region_adjustment \
      [list $x $y [expr {$x + $lane_width}] [expr {$y + $lane_height}]] \
      -layer M6 -adjustment $band_adjustment
  }
}
