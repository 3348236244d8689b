# Lane timing view at one corner

# Read the corner's libraries alone
# With several corners loaded, every view would get the slow corner's clock
# to output, so each corner runs in a session of its own.
set corner $::env(LANE_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# Read the routed lane, its parasitics and its constraints without port drivers
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

# Write the view
write_timing_model -library_name cpr_lane_$corner -cell_name cpr_lane $::env(LIB_OUT)
puts "Abstract: wrote $::env(LIB_OUT) at $corner"
