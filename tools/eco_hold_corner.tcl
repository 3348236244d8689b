# Routed hold repair of an ECO at one corner alone

# Read the repaired level with one corner alone
# Sign-off times one corner at a time, and the constraints take the port
# budgets' reference register from that corner's clock arrivals. With both
# corners loaded, the routed repair read the lane inputs' hold about 6 ps
# better than sign-off did at FF (run eco-top-14: +3.9 ps against -1.8 ps),
# and at SS (run eco-top-17: -1.4 ps). Setup is not repaired here; at the
# top the hold cells go on input paths with some 70 ps of setup slack at SS,
# and the lane's threshold step follows this one.
set corner $::env(ECO_HOLD_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the level against its built tree, on extracted wires
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_eco_hold_$corner.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_hold_$corner.spef
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, hold %.1f ps at the %s corner" $hold_before $corner]

# Keep the port buffers
set_dont_touch [get_cells -quiet {input* output*}]

# Repair hold on extracted parasitics, and route the changes
# Slew and load are left to the repairs before, which see both corners: at
# FF alone the design repair strung small buffers on long wires that then
# missed setup at SS by 127 ps (run eco-top-15).
repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $rules -skip_design \
  -hold_args -skip_cell_moves -repair_args -skip_cell_moves
set markers [finish_route]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_eco_hold_$corner.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_hold_$corner.spef
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, hold %.1f ps at the %s corner, %d router markers" $hold_after $corner $markers]
if {$hold_after < $hold_before} {
  puts "ECO: the hold repair lost slack, so the repaired database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
  puts $report "markers $markers"
  close $report
}
