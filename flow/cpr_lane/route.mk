# Lane clock tree, routing and finishing settings

# Clock tree
# Timing repair waits for the tree, then the port budgets are taken again from
# the tree's mean arrival (see cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LANE_FLOW_DIR)/cts_post.tcl
export LANE_CLOCK_WIRE_LAYER  = M5
export LANE_SDC_PATH          = $(PROJECT_DIR)/constraints/cpr_lane.sdc

# Clock buffers in LVT
# The 5% variation on the tree's insertion comes off every port path twice,
# so the faster threshold buys back part of the port budget.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Repair margins after the tree
# Each hold buffer on an input costs about three times as much at SS as it
# gives at FF. At 10 ps of margin the inputs took two each and missed setup
# by 11.5 ps at SS, so the margin is the few ps by which flat timing reads
# hold inside a lane worse than the lane alone.
export HOLD_SLACK_MARGIN      = 3
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# Global routing
export PRE_GLOBAL_ROUTE_TCL   = $(LANE_FLOW_DIR)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
# The frame macros have no layout in the kit.
export GDS_ALLOW_EMPTY        = fakeram.*
export PRE_DETAIL_ROUTE_TCL   = $(LANE_FLOW_DIR)/detail_route_pre.tcl

# Routed repair of the last misses
export LANE_ECO_SETUP_MARGIN  = 3
