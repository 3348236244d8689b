# Routed timing of one mode at one corner

set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TOP_CORNER)

# Read the corner's libraries and the routed top
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TOP_LANE_VIEWS)/cpr_lane_${corner}.lib
read_db $::env(TOP_ODB)

# Time the built tree with the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Write the figures, then the worst paths
set report [open $::env(REPORT_OUT) w]
puts $report "mode $mode"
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
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_OUT)
