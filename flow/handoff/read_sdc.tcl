# Read back the constraints of one mode onto the final netlist

source [file join [file dirname [info script]] libraries.tcl]

# Read the libraries of each corner asked for
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner $corner
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# Read the constraints, and refuse any warning on them
with_output_to_variable ::messages {
  set ::failed [catch {read_sdc $::env(HANDOFF_VIEW)} ::error]
}
puts $::messages
if {$::failed} {
  puts "Error: $::error"
  exit 1
}
set warnings [regexp -all -line {^(Warning|Error)} $::messages]
if {$warnings > 0} {
  puts "Error: $warnings warnings on [file tail $::env(HANDOFF_VIEW)]"
  exit 1
}
set clocks [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
puts "Read back: [file tail $::env(HANDOFF_VIEW)]: on [file tail $::env(HANDOFF_NETLIST)] with [join $corners {, }], clocks [join $clocks {, }], no warnings"
