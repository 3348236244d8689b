# Top synthesis at the slow corner

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set lane_views $::env(TOP_LANE_VIEWS)
set out_dir $::env(TOP_SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner in three thresholds, then the lane and the macros
# The first library sets the time unit, so the register file's view in ns
# comes last.
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $lane_views/cpr_lane_SS.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the layers and outlines for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_views/cpr_lane.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar cells without a scan twin, scan cells and weak sizes
# The TAP and the reset synchronizers need DFFASRHQN for their
# asynchronous clear, so unlike the lane the top keeps it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# Keep every register, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the top with the lanes as hardened blocks
read_rtl -top cpr_top {*}$::env(TOP_RTL)
link_design cpr_top

read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

set_thread_count $::env(TOP_THREADS)
synthesize -effort $::env(TOP_SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $out_dir/cpr_top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
