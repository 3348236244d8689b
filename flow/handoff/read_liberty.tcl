# Read back a timing view

read_liberty $::env(HANDOFF_VIEW)
set library [file rootname [file tail $::env(HANDOFF_VIEW)]]
set name $::env(HANDOFF_LEVEL)
set cell [get_lib_cells -quiet $library/$name]
if {![llength $cell]} {
  puts "Error: no cell $name in library $library"
  exit 1
}

# Count the pins and timing arcs of the cell
set pins [get_lib_pins $library/$name/*]
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  incr arcs [llength [$arc_set timing_arcs]]
}
if {$arcs == 0} {
  puts "Error: cell $name has no timing arcs"
  exit 1
}
puts "Read back: [file tail $::env(HANDOFF_VIEW)]: library $library, cell $name, [llength $pins] pins, [llength [$cell timing_arc_sets]] arc sets, $arcs arcs"
