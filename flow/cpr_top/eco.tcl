# Routed timing repair of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed top against its built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
puts "ECO: before, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# Repair the last misses on extracted parasitics, and route the changes
repair_routed_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -extract_args $rules
set markers [finish_route]
extract_parasitics {*}$rules
puts "ECO: after, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, $markers router markers"
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
