# Routed timing repair of the top ECO

# The first pass starts from the routed database in the flow's own mode, and
# a second pass in capture mode, where the ring node runs on core_clk
# through its clock mux, starts from the first pass's result.
source $::env(SCRIPTS_DIR)/load.tcl
# The flow's own constraints disable the mux's core_clk input, so a pass in
# another mode reads the constraints in that mode from the start.
set start [expr {[info exists ::env(TOP_ECO_FROM)] ? $::env(TOP_ECO_FROM) : "5_2_route_routed.odb"}]
set constraints 5_1_grt.sdc
if {[info exists ::env(SIGNOFF_MODE)]} {
  set constraints 5_2_eco_$::env(SIGNOFF_MODE).sdc
  file copy -force $::env(TOP_SDC_PATH) $::env(RESULTS_DIR)/$constraints
}
load_design $start $constraints
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed top against its built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules

# Take the port budgets' reference register again on the extracted wires
# The constraints pick the register nearest the mean clock arrival when
# they are read, which before extraction was another register than the
# routed reports' and sign-off's, 7 ps apart (trial top-20).
source $::env(TOP_SDC_PATH)
set_propagated_clock [all_clocks]
extract_parasitics {*}$rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Keep the port buffers
# A repair once took the buffer of lane_valid[3] away and left the port on
# a gate.
set_dont_touch [get_cells -quiet {input* output*}]

# Hold the start cells where the ECO's settings ask for it
# The frozen table counts every start cell that a repair moves; release
# 1.0's repair script, of which this is the ECO's copy, moves cells freely.
set moves {}
set held [expr {[info exists ::env(ECO_SKIP_CELL_MOVES)] && $::env(ECO_SKIP_CELL_MOVES)}]
if {$held} {
  set moves -skip_cell_moves
  set ::lane_hold_only 1
  source $::env(ECO_HOLD_PLACEMENT)
  lane_hold_start
}

# Repair the last misses on extracted parasitics, and route the changes
# The last misses are a few ps on the lane inputs that cross a west lane, so
# the repair may also move the clocks of late registers.
repair_routed_timing -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -all_gains -extract_args $rules -repair_args $moves -hold_args $moves
set markers [finish_route]
if {$held} {
  lane_free_start
}
extract_parasitics {*}$rules
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, setup %.1f ps, hold %.1f ps, %d router markers" $setup_after $hold_after $markers]

# Keep the routed database unless the repair gained
# Once routed again, a repair that the tool took back can still end worse,
# so the worse of setup and hold must not fall.
if {min($setup_after, $hold_after) < min($setup_before, $hold_before)} {
  puts "ECO: the repair lost slack, so the routed database stands"
  file copy -force $::env(RESULTS_DIR)/$start $::env(RESULTS_DIR)/5_2_route.odb
  set markers [llength [regexp -all -inline -line {^violation type:} \
    [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]]
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
