# Read back a routed layout

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_VIEW)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_LEVEL)} {
  utl::error FLW 942 "the layout is of [$block getName], not $::env(HANDOFF_LEVEL)"
}

# Count what the layout holds
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getType]
}
set wired 0
set special 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } elseif {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "Instances by type: [join [lmap {type count} $masters {format "%s %d" $type $count}] {, }]"
puts [format "Read back: %s: %d instances, %d routed nets, %d supply nets, %d ports" \
  [file tail $::env(HANDOFF_VIEW)] [llength [$block getInsts]] $wired $special [llength [$block getBTerms]]]
