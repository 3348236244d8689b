# After the lane's clock tree

# Take the port budgets again from the built tree
set ::clock_tree_built 1
set_wire_rc -clock -layer $::env(LANE_CLOCK_WIRE_LAYER)
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Size the tree level by level
source [file join [file dirname [info script]] tap_balance.tcl]
lane_balance_tree {slow fast}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the real clock arrivals
# Legalization holds the start cells that keep their size.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
