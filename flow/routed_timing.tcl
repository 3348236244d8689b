# Routed timing of one mode at one corner, in the static timer

# Read the corner's libraries, the netlist and the parasitics
set corner $::env(ROUTED_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach library [string map [list @CORNER@ $corner] $::env(ROUTED_MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $::env(ROUTED_NETLIST)
link_design $::env(ROUTED_TOP)

# Time the built tree as sign-off does
# The parasitics come first, since the port budgets take their reference
# register from the clock arrivals when the constraints are read.
set ::clock_tree_built 1
read_spef $::env(ROUTED_SPEF)
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# Write the figures, then the worst paths
set report [open $::env(REPORT_OUT) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "corner $corner"
puts $report "setup_wns [sta::worst_slack -max]"
puts $report "setup_tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
with_output_to_variable setup_gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $report "setup_gaps [llength [lsearch -all -inline [split $setup_gaps \n] {?*}]]"
puts $report $setup_gaps
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_OUT)
puts "Routed timing: $::env(SIGNOFF_MODE) at $corner written to $::env(REPORT_OUT)"
