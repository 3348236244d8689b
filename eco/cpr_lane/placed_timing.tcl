# Timing of one mode of the lane with its tree, before routing

# Read the corner and the stage
set corner $::env(LANE_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_db $::env(RESULTS_DIR)/$::env(LANE_STAGE).odb

# Estimate the wires, clock wires on their own layer, and time the built tree
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(LANE_CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# Write the figures, then the worst paths
set report [open $::env(REPORT_OUT) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "stage $::env(LANE_STAGE)"
puts $report "corner $corner"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_OUT)
