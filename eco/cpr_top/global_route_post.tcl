# After global routing of the top ECO

# Even out the lane pins again on global-route parasitics
# The trunk's two branches met within 1 ps at the lane pins on the placement
# estimate and came 19 ps apart at SS once routed (run eco-top-10), since
# their long wires take other layers than the estimate's. Only the two lane
# leaves' sizes change, and they are legalized and routed again
# incrementally.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
set ::top_eco_routed 1
global_route -start_incremental
top_eco_leaves {slow fast}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
