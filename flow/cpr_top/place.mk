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
