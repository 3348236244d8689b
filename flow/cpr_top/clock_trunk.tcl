# Core clock trunk to the lanes and the top's own tap

# Make a clock buffer at a point, driven from a net, and return its output net
proc top_clock_buffer {name master x y in_net} {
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

# Return the centre of an instance pin in microns
proc top_pin_centre {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the group of a sink by where it stands against the lanes
# The strips outside the lanes, the south strip, the thirds of the east
# strip and the spine with the row channel each get a tap and a tree of
# their own.
proc top_sink_group {x y lanes} {
  lassign $lanes west east south north
  if {$x < $west} {
    return west
  } elseif {$x > $east} {
    # The east strip runs the die's height with 770 sinks, and one tree
    # there spread them over 62 ps, so each third of it has its own.
    return east[expr {min(2, max(0, int(3.0 * ($y - $south) / ($north - $south))))}]
  } elseif {$y < $south} {
    return south
  } elseif {$y > $north} {
    return north
  }
  return spine
}

# Make a tap buffer at a point that drives a new clock net, and return it
proc top_clock_tap {name master x y in_net out_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [odb::dbNet_create $block $out_name]
  $out setSigType CLOCK
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $in_net
  [$cell findITerm Y] connect $out
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  return $out
}

# Run a chain of clock buffers from a net towards a point, first along x and
# then along y, one buffer each step, and return the net at its end
# The east taps hung from the channel branch by one wire of some 400 um, whose
# slew (0.66 ns) broke the clock slew limit, and whose wire delay, which does
# not scale with the corner, left the east strip 97 ps late at FF (run
# top-11).
proc top_clock_chain {prefix master net x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set index 0
  for {set reach $step} {$reach < $length} {set reach [expr {$reach + $step}]} {
    set along [expr {min($reach, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
    set rise [expr {max(0.0, $reach - abs($x1 - $x0))}]
    set y [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]
    set net [top_clock_buffer ${prefix}$index $master $x $y $net]
    incr index
  }
  return $net
}

# Put a clock cell that stands in the east strip into the strip's group
# The detailed placer keeps cells outside a group out of its region, and so
# had moved the east taps up to 93 um away from their sinks (trial top-23).
proc top_join_strip {inst} {
  set block [ord::get_db_block]
  set group [$block findGroup fec_last_stage]
  if {$group eq "NULL" || [$inst getGroup] ne "NULL"} {
    return 0
  }
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      return 1
    }
  }
  return 0
}

# Build the trunk and hand the top's sinks to the taps of their groups
# The trunk runs from the clock port up the spine to the middle of the row
# channel, then west and east along the channel to a buffer between each
# pair of lane clock pins, so that all four lanes see the same wire and the
# same cells. The top's sinks hang from taps off the trunk: the west and
# east strips from the channel branches, the spine, channel and north strip
# from the top of the spine, and the south strip from beside the port. One
# tap for all of them left the east strip about 55 ps late. The chains' exit
# lockup latches open on the falling edge, which a chain of balance buffers
# delays more than the rising edge, so they take a tap of their own beside
# the port. The balance step then delays each tap until its registers meet
# the lanes' in the mean.
proc top_build_clock_trunk {} {
  set block [ord::get_db_block]
  set master $::env(TOP_TRUNK_CELL)
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set base_y [expr {[$core yMin] / double($dbu) + 1.0}]

  # Find the lane clock pins, the lanes' extent and the middle of the channel
  set lane_pins {}
  set channel_y 0.0
  set extent {}
  foreach lane {0 1 2 3} {
    set inst [$block findInst u_lane$lane]
    set pin [$inst findITerm core_clk]
    lappend lane_pins $pin
    set channel_y [expr {$channel_y + [lindex [top_pin_centre $pin] 1] / 4.0}]
    set box [$inst getBBox]
    lappend extent [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set lanes [list [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 0}]] \
    [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 1}]] \
    [tcl::mathfunc::min {*}[lmap box $extent {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $extent {lindex $box 3}]]]
  set west_x [expr {([lindex [top_pin_centre [lindex $lane_pins 0]] 0] + [lindex [top_pin_centre [lindex $lane_pins 2]] 0]) / 2.0}]
  set east_x [expr {([lindex [top_pin_centre [lindex $lane_pins 1]] 0] + [lindex [top_pin_centre [lindex $lane_pins 3]] 0]) / 2.0}]

  # Sort the top's own sinks into groups
  set groups [dict create west {} east0 {} east1 {} east2 {} south {} exit {} north {} spine {}]
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if {[$inst getName] in {u_lane0 u_lane1 u_lane2 u_lane3}} continue
    if {[string match scan_lockup_*_out [$inst getName]]} {
      dict lappend groups exit $pin
      continue
    }
    set box [$inst getBBox]
    set group [top_sink_group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $lanes]
    dict lappend groups $group $pin
  }

  # Run the trunk up the spine in equal steps
  set step $::env(TOP_TRUNK_STEP)
  set rise [expr {$channel_y - $base_y}]
  set steps [expr {max(1, int(ceil($rise / $step)))}]
  set net $port_net
  for {set index 0} {$index < $steps} {incr index} {
    set y [expr {$base_y + $index * $rise / $steps}]
    set net [top_clock_buffer clock_trunk_spine$index $master [expr {$port_x - 2.0}] $y $net]
  }
  set spine_net $net

  # Split west and east along the channel, one buffer for each pair of lanes
  set centre_y [expr {$channel_y - 0.5}]
  set branch_nets {}
  foreach side {west east} x [list $west_x $east_x] {
    set branch [top_clock_buffer clock_trunk_${side}0 $master $port_x $centre_y $net]
    dict set branch_nets $side $branch
    set leaf [top_clock_buffer clock_trunk_${side}1 $master $x $centre_y $branch]
    foreach lane [expr {$side eq "west" ? {0 2} : {1 3}}] {
      set pin [lindex $lane_pins $lane]
      $pin disconnect
      $pin connect $leaf
    }
  }

  # Hang each group's tap at the centre of its sinks
  # The west and east strips' taps are fed by chains of buffers along the
  # channel and up or down the strip. Along the channel each buffer drives
  # at most TOP_CLOCK_CHAIN_STEP of wire, which keeps the slew far under the
  # limit with fewer stages than the trunk's step would give; along the
  # strip the trunk's step holds.
  set sources [dict create south $port_net exit $port_net spine $spine_net north $spine_net \
    west [dict get $branch_nets west] east0 [dict get $branch_nets east] \
    east1 [dict get $branch_nets east] east2 [dict get $branch_nets east]]
  # Place a strip's tap halfway along its sinks
  # The tap of the north third of the east strip stood at the mean of its
  # sinks, 80 um from the farthest, which read 55 ps late at FF by wire
  # delay (trial top-20).
  set centres {}
  foreach group {south exit spine north west east0 east1 east2} {
    set pins [dict get $groups $group]
    if {![llength $pins]} continue
    set sum_x 0.0
    set sum_y 0.0
    set low_y {}
    set high_y {}
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set sum_y [expr {$sum_y + $y}]
      set low_y [expr {$low_y eq "" ? $y : min($low_y, $y)}]
      set high_y [expr {$high_y eq "" ? $y : max($high_y, $y)}]
    }
    set y [expr {$sum_y / [llength $pins]}]
    if {$group in {west east0 east1 east2}} {
      set y [expr {($low_y + $high_y) / 2.0}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $pins]}] $y]
  }
  set chain_step $::env(TOP_CLOCK_CHAIN_STEP)

  # The west tap takes a chain of its own too, so that each branch net ends
  # at its lane leaf and one chain buffer, and both lane columns see alike.
  if {[dict exists $centres west]} {
    lassign [dict get $centres west] x y
    dict set sources west [top_clock_chain clock_trunk_west_ $master [dict get $branch_nets west] \
      $port_x $centre_y $x $y $chain_step]
  }
  set east_groups [lmap group {east0 east1 east2} {expr {[dict exists $centres $group] ? $group : [continue]}}]
  if {[llength $east_groups]} {
    set strip_x [expr {[tcl::mathop::+ {*}[lmap group $east_groups {lindex [dict get $centres $group] 0}]] / [llength $east_groups]}]
    set strip_net [top_clock_chain clock_trunk_strip $master [dict get $branch_nets east] \
      $port_x $centre_y $strip_x $centre_y $chain_step]
    foreach group $east_groups {
      lassign [dict get $centres $group] x y
      dict set sources $group [top_clock_chain clock_trunk_${group}_ $master $strip_net \
        $strip_x $centre_y $x $y $step]
    }
  }
  set ::top_clock_groups {}
  set ::top_clock_lanes $lanes
  foreach group {south exit spine north west east0 east1 east2} {
    set pins [dict get $groups $group]
    if {![llength $pins]} continue
    lassign [dict get $centres $group] x y
    if {$group in {south exit}} {
      set x [expr {$port_x + ($group eq "south" ? 2.0 : 4.0)}]
      set y $base_y
    }
    set tap_net [top_clock_tap clock_top_tap_$group $master $x $y [dict get $sources $group] "$::env(TOP_CLOCK_TAP_NET)_$group"]
    foreach pin $pins {
      $pin disconnect
      $pin connect $tap_net
    }
    dict set ::top_clock_groups $group [llength $pins]
    puts [format "Clock trunk: %s tap at (%.1f, %.1f) with %d sinks" $group $x $y [llength $pins]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[string match clock_top_tap_* [$inst getName]] || [string match clock_trunk_* [$inst getName]]} {
      incr joined [top_join_strip $inst]
    }
  }
  puts [format "Clock trunk: %d spine steps to y %.1f, branches at x %.1f and %.1f, %d cells in the east strip's group" \
    $steps $channel_y $west_x $east_x $joined]
}

# Name the ring node's clock net, which the tree builder is given by name
proc top_name_ring_clock {} {
  set block [ord::get_db_block]
  foreach pin [[[$block findBTerm ring_clk] getNet] getITerms] {
    foreach out [[$pin getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        [$out getNet] rename $::env(TOP_RING_CLOCK_NET)
        return
      }
    }
  }
  utl::error FLW 922 "no clock mux found on ring_clk"
}

# Buffer ring_clk at its port
# The port would otherwise meet the ring node's clock mux with no cell
# between, and take the mux input's load and slew from the pin.
proc top_buffer_ring_port {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm ring_clk]
  set port_net [$port getNet]
  set net [odb::dbNet_create $block $::env(TOP_RING_PORT_NET)]
  $net setSigType CLOCK
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + round(1.0 * $dbu)), [$core xMax] - round(2.0 * $dbu))}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_RING_PORT_CELL)] clock_ring_port]
  [$cell findITerm A] connect $port_net
  [$cell findITerm Y] connect $net
  $cell setLocation $x [expr {[$core yMin] + round(1.0 * $dbu)}]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
}

top_build_clock_trunk
top_name_ring_clock
top_buffer_ring_port
