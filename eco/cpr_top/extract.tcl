# Extraction of the routed top with OpenRCX

# Read the routed top as DEF over its LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(BALANCE_DEF)

# Extract with the cuts' resistances and the platform's rules
source [file join [file dirname [info script]] .. via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BALANCE_SPEF)
