# After the clock tree

# Take the port budgets again from the built tree
set ::clock_tree_built 1
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]

# Delay the top's tap to the lanes' registers
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
top_balance_tap slow
top_balance_ring slow
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold against the real clock arrivals
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
