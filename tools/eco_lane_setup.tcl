# Routed setup repair of the lane ECO

# Read the routed lane with the slow corner alone
# With both corners in one session the port budgets' reference pin and the
# fast corner's hold read up to 20 ps away from sign-off, which times one
# corner at a time; hold is left to the routed reports at FF.
set start [expr {[info exists ::env(LANE_ECO_FROM)] ? $::env(LANE_ECO_FROM) : "5_2_route_routed.odb"}]
read_db $::env(RESULTS_DIR)/$start
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed lane against its built tree
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO: before, setup %.1f ps at SS" $setup_before]

# Hold the start cells in place around the repair's own legalizer
set ::lane_hold_only 1
source $::env(LANE_HOLD_PLACEMENT)
lane_hold_start

# Repair the last setup misses on extracted parasitics, and route the changes
repair_routed_timing -setup_margin $::env(LANE_ECO_SETUP_MARGIN) -skip_hold -extract_args $rules
set markers [finish_route]
lane_free_start
extract_parasitics {*}$rules
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "ECO: after, setup %.1f ps at SS, %d router markers" $setup_after $markers]

# Keep the routed database unless the repair gained
# Once routed again, a repair that the tool took back can still end worse.
if {$setup_after < $setup_before} {
  puts "ECO: the repair lost slack, so the routed database stands"
  file copy -force $::env(RESULTS_DIR)/$start $::env(RESULTS_DIR)/5_2_route.odb
  set markers [llength [regexp -all -inline -line {^violation type:} \
    [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]]
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
