# Libraries of one corner

# Read the cells of every threshold and the macros' views at a corner
# With a scene name the libraries go to that scene alone, for a session that
# holds several corners.
proc read_corner_libraries {corner {scene ""}} {
  set options {}
  if {$scene ne ""} {
    set options [list -corner $scene]
  }
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
      OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $library_dir/asap7sc7p5t_[format $family $vt $corner]
    }
  }
  foreach library [string map [list @CORNER@ $corner] $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty {*}$options $library
  }
}
