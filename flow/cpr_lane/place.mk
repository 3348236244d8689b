# Lane placement settings

export PLACE_DENSITY         = 0.66
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx4_ASAP7_75t_R

# Scan
export LANE_SCAN_CHAINS      = 8
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/global_place_post.tcl

# Timing repair
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW_DIR)/place_repair.tcl
export LANE_TNS_END_PERCENT  = 100
export LANE_SETUP_MARGIN     = 0
export SCAN_OUT_BUFFER       = BUFx4_ASAP7_75t_R
