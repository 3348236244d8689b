# Lane synthesis at the slow corner

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner in three thresholds, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the layers and cell outlines for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Bar cells without a scan twin, scan cells and weak sizes
# DFFHQx4 has no scan twin, and the flow swaps the plain flops for SDFH after
# the floorplan, so only DFFHQN may be chosen.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN*}

# Price the leakier thresholds
# The lane may hold at most 35% SLVT cells; this price sets how readily
# synthesis takes a faster threshold on a late path.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep every register under its own name and polarity
# Registers that never leave a constant still go: kept, they would stand
# with a tied data pin as unconstrained timing ends.
set_register_policy keep
set_design_rules -same_polarity

# Keep equal and constant registers too
# Sign-off's comparison with the RTL pairs registers by name, and could not
# follow the registers that synthesis joined.
set_keep_registers

# Read the lane
if {$::env(LANE_COLUMNS) ne ""} {
  read_rtl -top $::env(LANE_TOP) -parameter COLUMNS=$::env(LANE_COLUMNS) {*}$::env(LANE_RTL)
} else {
  read_rtl -top $::env(LANE_TOP) {*}$::env(LANE_RTL)
}
link_design $::env(LANE_TOP)

# Keep the status port registers apart from their twins inside
# A status copy equals some pipeline register of the carrier group, and
# joined with it, the port's register would be placed beside that group's
# readers instead of beside its pin.
set_dont_touch [get_cells stat_*]

# Keep the clock gates that the lane instantiates
# An always-enabled gate would otherwise be removed, and the columns' gating
# is part of the lane's power plan.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(LANE_SDC)

# Count port budgets from the registers' clock, not from the clock port
# The constraints give them against the mean arrival at the registers, so
# the outputs do not lose the tree's depth that synthesis would else assume.
set_clock_latency 0 [get_clocks core_clk]

set_thread_count $::env(LANE_THREADS)
synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and reports
write_netlist $out_dir/cpr_lane.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
