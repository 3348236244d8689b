# Routed hold repair of the top ECO at FF alone

# Read the repaired top with the fast corner alone
# Sign-off times one corner at a time, and the constraints take the port
# budgets' reference register from that corner's clock arrivals. With both
# corners loaded, the routed repair read the lane inputs' hold about 6 ps
# better than sign-off did (run eco-top-14: +3.9 ps against -1.8 ps). Setup
# is not repaired here; the hold cells go on input paths with some 70 ps of
# setup slack at SS.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the top against its built tree, on extracted wires
set ::clock_tree_built 1
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, hold %.1f ps at FF" $hold_before]

# Keep the port buffers
set_dont_touch [get_cells -quiet {input* output*}]

# Repair hold on extracted parasitics, and route the changes
# Slew and load are left to the repairs before, which see SS: at FF alone
# the design repair strung small buffers on long wires that then missed
# setup at SS by 127 ps (run eco-top-15).
repair_routed_timing -hold_margin $::env(TOP_ECO_FF_HOLD_MARGIN) -extract_args $rules -skip_design \
  -hold_args -skip_cell_moves -repair_args -skip_cell_moves
set markers [finish_route]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, hold %.1f ps at FF, %d router markers" $hold_after $markers]
if {$hold_after < $hold_before} {
  puts "ECO: the hold repair lost slack, so the repaired database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
  puts $report "markers $markers"
  close $report
}
