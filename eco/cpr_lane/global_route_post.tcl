# After global routing of the lane ECO

# Size the tree again on global-route parasitics
# Routed clock wires leave the placement estimate by up to 7 ps a tap, so
# the port registers' taps drift from the mean. Sizes alone keep every net,
# and the changed cells are legalized and routed again incrementally.
if {$::env(LANE_LEAF_SIZE) > 0} {
  set ::lane_routed 1
  source [file join [file dirname [info script]] tap_balance.tcl]
  global_route -start_incremental
  lane_balance_tree {slow fast}
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_clock_skew
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
