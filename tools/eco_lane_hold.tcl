# Routed hold repair of the lane ECO

# Read the routed lane at both corners
# Hold is repaired at FF only where setup at SS keeps its slack, so both
# corners are loaded. The reference pin of the port budgets then reads a few
# ps from sign-off's, so the routed reports, one corner a session, judge the
# result.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed lane against its built tree
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Hold the start cells in place around the repair's own legalizer
set ::lane_hold_only 1
source $::env(LANE_HOLD_PLACEMENT)
lane_hold_start

# Repair hold on extracted parasitics, keeping setup, and route the changes
repair_routed_timing -hold_margin $::env(LANE_ECO_HOLD_MARGIN) -extract_args $rules \
  -hold_args -skip_cell_moves -repair_args -skip_cell_moves
set markers [finish_route]
lane_free_start
extract_parasitics {*}$rules
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, setup %.1f ps, hold %.1f ps, %d router markers" $setup_after $hold_after $markers]
if {$hold_after < $hold_before} {
  puts "ECO: the hold repair lost slack, so the routed database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
