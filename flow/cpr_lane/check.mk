# Bounds for the floorplan check

export LANE_MAX_PLACED_UTILIZATION = 0.75
export LANE_TAP_LIMIT = 30
export LANE_SCAN_ENABLE_FANOUT = 64

# Units and where the plan puts them
export LANE_WEST_UNITS = u_carrier.*
export LANE_CENTRE_UNITS = g_column*
export LANE_PORT_REACH = 25
