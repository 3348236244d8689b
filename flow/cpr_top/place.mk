# Top level placement settings

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx4_ASAP7_75t_R
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 0
export SETUP_SLACK_MARGIN     = 0

# Steps of our own
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/dont_use.tcl

# Scan chains, stitched after global placement
export TOP_LANE_CHAINS      = 8
export TOP_LOCKUP_CELL      = DLLx1_ASAP7_75t_R
export TOP_LOCKUP_CLEARANCE = 2.0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl
export TOP_PORT_BUFFER      = BUFx4_ASAP7_75t_R
export SCAN_OUT_BUFFER      = BUFx4_ASAP7_75t_R

# Port drivers of the last FEC stage
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place_pre.tcl
