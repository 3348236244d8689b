# After global placement

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

lane_place_port_registers
lane_stitch_chains $::env(LANE_SCAN_CHAINS)
estimate_parasitics -placement
