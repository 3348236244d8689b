# After the grid
source $::env(TOP_FLOW_DIR)/pdn_bands.tcl
top_free_bands
top_remove_sliver_vias
