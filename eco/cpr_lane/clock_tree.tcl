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

# Build the H-tree over the sinks
# Each node splits its sinks in four of equal count, twice across the longer
# side of their box, so that every tap drives the same number of sinks over
# a compact region. A tap stands at the mean place of its sinks, and a node
# above the taps at the centre of its children.
# A sink is a place and its clock pins: one pin, or a group that must hang
# from one leaf.
proc lane_sink_place {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [list $pin]
}

proc lane_count {sinks} {
  set count 0
  foreach sink $sinks {
    incr count [llength [lindex $sink 2]]
  }
  return $count
}

# Split sinks in two halves of equal pin count along x (0) or y (1)
proc lane_split {sinks index} {
  set sorted [lsort -real -index $index $sinks]
  set total [lane_count $sorted]
  set run 0
  set cut 0
  foreach sink [lrange $sorted 0 end-1] {
    set weight [llength [lindex $sink 2]]
    if {$cut > 0 && 2 * ($run + $weight) > $total} break
    incr run $weight
    incr cut
  }
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

# Return the place of a node over its sinks: their mean, or where that falls
# on a frame macro, the sink nearest to it
# Legalization would move a cell off the macro to its nearest edge, which
# can be the far side from the sinks.
proc lane_node_place {sinks} {
  set x [lane_mean [lmap sink $sinks {lindex $sink 0}]]
  set y [lane_mean [lmap sink $sinks {lindex $sink 1}]]
  if {![lane_on_macro $x $y]} {
    return [list $x $y]
  }
  set best 1e9
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set place [lrange $sink 0 1]
    }
  }
  return $place
}

proc lane_on_macro {x y} {
  foreach box $::lane_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set ::lane_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::lane_macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set ::lane_taps {}
set ::lane_leaves {}
proc lane_tree_node {name sinks depth in_net} {
  lassign [lane_node_place $sinks] x y
  set levels $::env(LANE_TREE_LEVELS)
  set master [expr {$depth == $levels ? $::env(LANE_TAP_CELL) : $::env(LANE_TREE_CELL)}]
  set net [lane_tree_buffer $name $master $x $y $in_net]
  if {$depth == $levels} {
    lappend ::lane_taps [list [$net getName] [lane_count $sinks]]
    if {$::env(LANE_LEAF_SIZE) > 0} {
      set registers {}
      set macro 0
      foreach sink $sinks {
        if {[[[[lindex $sink 2 0] getInst] getMaster] isBlock]} {
          lane_leaf_node clock_leaf_[string range $name 11 end]_m$macro [list $sink] $net
          incr macro
        } else {
          lappend registers $sink
        }
      }
      lane_leaf_node clock_leaf_[string range $name 11 end]_ $registers $net
    } else {
      lane_hang_sinks $sinks $net
    }
    return [list $x $y]
  }
  set part 0
  set places {}
  foreach half [lane_split_longer $sinks] {
    foreach group [lane_split_longer $half] {
      lappend places [lane_tree_node ${name}$part $group [expr {$depth + 1}] $net]
      incr part
    }
  }

  # Move the node to the centre of its children, so that its wires to them
  # are of about one length
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  [[$net getFirstOutput] getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  return [list $x $y]
}

# Split sinks in two halves of equal count across the longer side of their box
proc lane_split_longer {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lane_split $sinks [expr {$width >= $height ? 0 : 1}]
}

# Split a tap's sinks in two along the longer side of their box until each
# group is a leaf cluster, small and short enough for one buffer
# A group of half a cluster or less may span twice as far: sparse sinks
# beside the frame macros would otherwise give a tap dozens of leaves.
# A group whose mean falls on a frame macro lies on both sides of it, and is
# split too. A frame macro's clock pin gets a leaf buffer of its own.
proc lane_leaf_node {name sinks net} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [lane_count $sinks]
  set span [expr {2 * $count <= $::env(LANE_LEAF_SIZE) ? 2 * $::env(LANE_LEAF_SPAN) : $::env(LANE_LEAF_SPAN)}]
  set straddles [expr {$count > 1 && [lane_on_macro [lane_mean $xs] [lane_mean $ys]]}]
  if {[llength $sinks] == 1 || ($count <= $::env(LANE_LEAF_SIZE) && $width + $height <= $span && !$straddles)} {
    lassign [lane_node_place $sinks] x y
    set leaf [lane_tree_buffer $name $::env(LANE_LEAF_CELL) $x $y $net]
    lane_hang_sinks $sinks $leaf
    lappend ::lane_leaves $leaf
    return
  }
  set part 0
  foreach half [lane_split $sinks [expr {$width >= $height ? 0 : 1}]] {
    lane_leaf_node ${name}$part $half $net
    incr part
  }
}

# Move sinks onto a tap's net
proc lane_hang_sinks {sinks net} {
  foreach sink $sinks {
    foreach pin [lindex $sink 2] {
      set inst [$pin getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin disconnect
      $pin connect $net
      $inst setDoNotTouch $touch
    }
  }
}

proc lane_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Run the stem from the clock pin to the sinks' centre
# One buffer beside the pin, and one more for each step of the rise.
set places [lmap pin $sinks {lane_sink_place $pin}]

# Gather each one-cycle loop's registers into one sink, so that the loop's
# clock paths part only at its leaf buffer
# Split apart at the root, such a loop pays 5% OCV on about 190 ps of both
# clock paths (run eco-lane-11: the phase accumulator under two taps of
# different quarters).
foreach pattern $::env(LANE_TREE_GROUPS) {
  set members {}
  set others {}
  foreach place $places {
    if {[string match $pattern [string map [list \\ ""] [[[lindex $place 2 0] getInst] getName]]]} {
      lappend members $place
    } else {
      lappend others $place
    }
  }
  if {![llength $members]} {
    utl::error FLW 943 "no clock pin matches the loop group $pattern"
  }
  set pins [concat {*}[lmap member $members {lindex $member 2}]]
  set places [lappend others [list [lane_mean [lmap member $members {lindex $member 0}]] \
    [lane_mean [lmap member $members {lindex $member 1}]] $pins]]
  puts "Clock tree: [llength $pins] clock pins of $pattern on one leaf"
}
set centre_y [lane_mean [lmap place $places {lindex $place 1}]]
set base_y [expr {[lindex $core_box 1] + 1.0}]
set steps [expr {max(1, int(ceil(($centre_y - $base_y) / $::env(LANE_STEM_STEP))))}]
set net $port_net
for {set index 0} {$index < $steps} {incr index} {
  set y [expr {$base_y + $index * ($centre_y - $base_y) / $steps}]
  set net [lane_tree_buffer clock_stem$index $::env(LANE_TREE_CELL) $port_x $y $net]
}
lane_tree_node clock_tree_ $places 0 $net
set sizes [lmap tap $::lane_taps {lindex $tap 1}]
puts "Clock tree: stem of $steps buffers, [llength $::lane_taps] taps"
puts "Clock tree: taps hold [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] sinks"

# Let the tree builder make only the leaf trees under the taps, or keep the
# tree as built where the leaves are designed too
if {$::env(LANE_LEAF_SIZE) > 0} {
  set ::env(CTS_ARGS) [list -keep_tree]
} else {
  set ::env(CTS_ARGS) [list -clk_nets [lmap tap $::lane_taps {lindex $tap 0}] \
    -buf_list $::env(CTS_BUF_LIST) {*}$::env(LANE_LEAF_ARGS)]
}

# Hold the start cells while the tree builder places its cells
# The builder makes room for its cells by shifting the cells beside them,
# which the frozen placement counts. The first legalization frees them.
lane_hold_start
