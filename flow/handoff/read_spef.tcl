# Read back parasitics onto the final netlist

source [file join [file dirname [info script]] libraries.tcl]

read_corner_libraries $::env(HANDOFF_CORNER)
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_VIEW)

# Sort the drivers left without parasitics by whether anything loads them
# An output that drives nothing has no wire, so the parasitics rightly skip it.
with_output_to_variable ::annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $::annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $::annotation -> partial]} {
  puts $::annotation
  puts "Error: no annotation report"
  exit 1
}
set loaded {}
set unloaded 0
foreach line [split $::annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || $net eq "NULL"} {
    incr unloaded
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
puts "Drivers without parasitics: [llength $loaded] with loads, $unloaded with none; $partial only in part"
if {[llength $loaded] + $partial > 0} {
  puts "Error: drivers with loads but without parasitics: [lrange $loaded 0 9]"
  exit 1
}
puts "Read back: [file tail $::env(HANDOFF_VIEW)]: on [file tail $::env(HANDOFF_NETLIST)] at $::env(HANDOFF_CORNER), [llength [get_nets *]] nets, every loaded driver annotated ($unloaded unloaded outputs have no wire)"
