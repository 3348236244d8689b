# Mode timing of a placed stage at one corner

# Read the corner and the stage
set corner SS
if {[info exists ::env(LANE_CORNER)]} {
  set corner $::env(LANE_CORNER)
}
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
read_db $::env(RESULTS_DIR)/$::env(LANE_STAGE).odb

# Constrain the mode and estimate the wires
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the figures, then the worst paths
set report [open $::env(REPORT_OUT) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "stage $::env(LANE_STAGE)"
puts $report "corner $corner"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
with_output_to_variable setup_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $report "setup_gaps [llength [lsearch -all -inline [split $setup_gaps \n] {?*}]]"
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(REPORT_OUT)
