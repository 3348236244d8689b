# Hand-off files of the routed top

read_db $::env(RESULTS_DIR)/6_final.odb
set final $::env(FINAL_DIR)

# Write the layout, and the netlist without fillers, decaps and taps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_def $final/cpr_top.def
write_verilog -remove_cells $physical_only $final/cpr_top.v

# Extract parasitics with the platform's rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/cpr_top.spef
puts "Final: wrote DEF, netlist and parasitics to $final"
