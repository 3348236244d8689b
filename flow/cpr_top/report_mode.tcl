# Placed timing of one mode at the slow corner

set platform $::env(PLATFORM_DIR)
set mode $::env(SIGNOFF_MODE)
set reports $::env(TOP_REPORTS)

# Read the slow corner and the placed design
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TOP_LANE_VIEWS)/cpr_lane_SS.lib
read_db $::env(TOP_ODB)

# Constrain the mode and estimate the wires
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
puts "Mode $mode: constraints read, wires estimated from placement"

# Report the worst paths
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/$mode.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$mode.hold.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -digits 1 > $reports/$mode.internal.txt
report_tns > $reports/$mode.tns.txt
check_setup -verbose > $reports/$mode.check_setup.txt
report_design_area > $reports/area.txt

set line [format "%-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
  $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $line
set summary [open $reports/summary.txt a]
puts $summary $line
close $summary
