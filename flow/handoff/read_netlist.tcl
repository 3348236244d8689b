# Read back a netlist

source [file join [file dirname [info script]] libraries.tcl]

read_corner_libraries $::env(HANDOFF_CORNER)
read_verilog $::env(HANDOFF_VIEW)
if {![link_design $::env(HANDOFF_LEVEL)]} {
  puts "Error: $::env(HANDOFF_LEVEL) does not link"
  exit 1
}
puts "Read back: [file tail $::env(HANDOFF_VIEW)]: linked $::env(HANDOFF_LEVEL) at $::env(HANDOFF_CORNER), [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
