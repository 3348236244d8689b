# After the clock tree

# Take the port budgets again from the built tree
# The constraints read ::clock_tree_built and then give every port delay a
# reference pin at the mean clock arrival of the lane's registers.
set ::clock_tree_built 1
set_wire_rc -clock -layer $::env(LANE_CLOCK_WIRE_LAYER)
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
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
