# Routed hold repair of an ECO at one corner alone

# Read the repaired level with one corner alone
# Sign-off times one corner at a time, and the constraints take the port
# budgets' reference register from that corner's clock arrivals. With both
# corners loaded, the routed repair read the lane inputs' hold about 6 ps
# better than sign-off did at FF (run eco-top-14: +3.9 ps against -1.8 ps),
# and at SS (run eco-top-17: -1.4 ps). Setup is not repaired here; at the
# top the hold cells go on input paths with some 70 ps of setup slack at SS.
set corner $::env(ECO_HOLD_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)

# Return the worst hold slack on OpenRCX's parasitics
# The layout tool's own extraction read the trunk 7 ps early against
# sign-off's OpenRCX, and with it this step read +10.4 ps of hold at FF
# where sign-off read -1.2 ps (run eco-top-20). The constraints are read
# again on the extracted wires, so that the port budgets count from the
# register that sign-off takes.
proc eco_hold_extracted {stem} {
  set ::env(BALANCE_DEF) $::env(RESULTS_DIR)/$stem.def
  set ::env(BALANCE_SPEF) $::env(RESULTS_DIR)/$stem.spef
  write_def $::env(BALANCE_DEF)
  exec openroad -no_init -no_splash -exit $::env(ECO_EXTRACT_SCRIPT) >@ stdout 2>@ stderr
  read_spef $::env(BALANCE_SPEF)
  set ::clock_tree_built 1
  source $::env(ECO_HOLD_SDC)
  set_propagated_clock [all_clocks]
  sta::time_sta_ui [sta::worst_slack_cmd min]
}
set hold_before [eco_hold_extracted 5_2_eco_hold_$corner]
puts [format "ECO: before, hold %.1f ps at the %s corner" $hold_before $corner]

# Keep the port buffers
set_dont_touch [get_cells -quiet {input* output*}]

# Repair hold on those parasitics, and route the changed nets again
# Slew and load are left to the repairs before, which see both corners: at
# FF alone the layout tool's design repair strung small buffers on long
# wires that then missed setup at SS by 127 ps (run eco-top-15). Setup at
# the other corner is not seen here, so sign-off is its judge.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set markers [finish_route]
set hold_after [eco_hold_extracted 5_2_eco_hold_${corner}_after]
puts [format "ECO: after, hold %.1f ps at the %s corner, %d router markers" $hold_after $corner $markers]
if {$hold_after < $hold_before} {
  puts "ECO: the hold repair lost slack, so the repaired database stands"
} else {
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
  puts $report "markers $markers"
  close $report
}
