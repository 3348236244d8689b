# Routed threshold-voltage repair of the lane ECO

# Read the routed and hold-repaired lane at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the lane against its built tree, on extracted wires
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_eco_vt.spef
read_spef $::env(RESULTS_DIR)/5_2_eco_vt.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Swap cells of the late paths to a faster threshold voltage
# The hold repair before this step takes setup slack that a routed setup
# repair, which routes its changes again, did not return (run eco-lane-14).
# A swap within the footprint keeps every pin and wire, so nothing is routed
# again and no start cell moves.
repair_timing -setup -sequence vt_swap -match_cell_footprint \
  -setup_margin $::env(LANE_VT_SETUP_MARGIN)
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

# Keep the swaps only if setup gained and hold kept its margin
if {$setup_after <= $setup_before || $hold_after < min($hold_before, $::env(LANE_ECO_HOLD_MARGIN))} {
  puts "ECO: the swaps did not pay, so the repaired database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}
