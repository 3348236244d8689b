# Lane clock tree: a buffered H-tree to the taps

# Apply the layout tool's effort settings
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Apply the ECO's own settings, which the database keeps
if {[info exists ::env(ECO_OPTIONS)]} {
  source $::env(ECO_OPTIONS)
}

# Estimate clock wires on the layer they are routed on
set_wire_rc -clock -layer $::env(LANE_CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the start cells, and hold them through legalization
source [file join [file dirname [info script]] hold_placement.tcl]
lane_write_start

# Make a fixed clock buffer at a point, driven from a net, and return its output net
proc lane_tree_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $in_net
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$cell findITerm Y] connect $out
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  return $out
}

# Find the clock pin, the core and the sinks
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set sinks [$port_net getITerms]
puts "Clock tree: [llength $sinks] clock pins on [$port_net getName]"

# Build the H-tree over the core
# Each node stands at the centre of its region and drives the centres of its
# four quarters, so that every tap sees the same cells and the same wire.
# The leaves of the split are the taps.
set ::lane_taps {}
proc lane_tree_node {name region depth in_net} {
  lassign $region x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set levels $::env(LANE_TREE_LEVELS)
  set master [expr {$depth == $levels ? $::env(LANE_TAP_CELL) : $::env(LANE_TREE_CELL)}]
  set net [lane_tree_buffer $name $master $x $y $in_net]
  if {$depth == $levels} {
    lappend ::lane_taps [list [$net getName] $region]
    return
  }
  set quarter 0
  foreach {left bottom right top} [list $x0 $y0 $x $y $x $y0 $x1 $y $x0 $y $x $y1 $x $y $x1 $y1] {
    lane_tree_node ${name}$quarter [list $left $bottom $right $top] [expr {$depth + 1}] $net
    incr quarter
  }
}

# Run the stem from the clock pin to the core's centre
# One buffer beside the pin, and one more for each step of the rise.
set centre_y [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]
set base_y [expr {[lindex $core_box 1] + 1.0}]
set steps [expr {max(1, int(ceil(($centre_y - $base_y) / $::env(LANE_STEM_STEP))))}]
set net $port_net
for {set index 0} {$index < $steps} {incr index} {
  set y [expr {$base_y + $index * ($centre_y - $base_y) / $steps}]
  set net [lane_tree_buffer clock_stem$index $::env(LANE_TREE_CELL) $port_x $y $net]
}
lane_tree_node clock_tree_ $core_box 0 $net
puts "Clock tree: stem of $steps buffers, [llength $::lane_taps] taps"

# Hang each sink from the tap whose region holds its clock pin
set counts {}
foreach pin $sinks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set chosen ""
  set best 1e9
  foreach tap $::lane_taps {
    lassign $tap tap_net region
    lassign $region x0 y0 x1 y1
    set distance [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
    if {$distance < $best} {
      set best $distance
      set chosen $tap_net
    }
  }
  set inst [$pin getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect [$block findNet $chosen]
  $inst setDoNotTouch $touch
  dict incr counts $chosen
}
# Take out the taps, and then the nodes, that drive nothing
# A tap whose region lies wholly under a frame macro gets no sink, since the
# macros' clock pins are on their west edges.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clock_tree_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
    set found 1
  }
}
set ::lane_taps [lsearch -all -inline -index 0 -regexp $::lane_taps [join [dict keys $counts] |]]
set sizes [dict values $counts]
puts "Clock tree: $removed tree cells without sinks taken out"
puts "Clock tree: taps hold [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] sinks"

# Let the tree builder make only the leaf trees under the taps
set ::env(CTS_ARGS) [list -clk_nets [lmap tap $::lane_taps {lindex $tap 0}] \
  -buf_list $::env(CTS_BUF_LIST) {*}$::env(LANE_LEAF_ARGS)]
