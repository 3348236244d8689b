# Before the grid
source $::env(TOP_FLOW_DIR)/pdn_bands.tcl
top_block_bands
