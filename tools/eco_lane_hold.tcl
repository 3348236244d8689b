# Routed hold repair of the lane ECO at the fast corner

# Read the routed lane with the fast corner alone
# Sign-off times one corner a session, and the fast corner's hold reads
# apart from it with both corners loaded.
read_db $::env(RESULTS_DIR)/5_2_route.odb
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed lane against its built tree
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, hold %.1f ps at FF" $hold_before]

# Repair hold on extracted parasitics, and route the changes
repair_routed_timing -hold_margin $::env(LANE_ECO_HOLD_MARGIN) -extract_args $rules
set markers [finish_route]
extract_parasitics {*}$rules
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, hold %.1f ps at FF, %d router markers" $hold_after $markers]
if {$hold_after < $hold_before} {
  puts "ECO: the hold repair lost slack, so the routed database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
