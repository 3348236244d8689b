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

# Build the trunk and hand the top's sinks to their own tap
# The trunk runs from the clock port up the spine to the middle of the row
# channel, then west and east along the channel to a buffer between each
# pair of lane clock pins, so that all four lanes see the same wire and the
# same cells. Every other sink of core_clk moves to a tap beside the port,
# whose tree the tree builder makes and the balance step delays to the
# lanes' registers.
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

  # Find the lane clock pins and the middle of the channel
  set lane_pins {}
  set channel_y 0.0
  foreach lane {0 1 2 3} {
    set pin [[$block findInst u_lane$lane] findITerm core_clk]
    lappend lane_pins $pin
    set channel_y [expr {$channel_y + [lindex [top_pin_centre $pin] 1] / 4.0}]
  }
  set west_x [expr {([lindex [top_pin_centre [lindex $lane_pins 0]] 0] + [lindex [top_pin_centre [lindex $lane_pins 2]] 0]) / 2.0}]
  set east_x [expr {([lindex [top_pin_centre [lindex $lane_pins 1]] 0] + [lindex [top_pin_centre [lindex $lane_pins 3]] 0]) / 2.0}]

  # Move the top's own sinks to the tap
  set sinks [lmap pin [$port_net getITerms] {
    if {[[$pin getInst] getName] in {u_lane0 u_lane1 u_lane2 u_lane3}} continue
    set pin
  }]
  set tap_net [odb::dbNet_create $block $::env(TOP_CLOCK_TAP_NET)]
  $tap_net setSigType CLOCK
  foreach pin $sinks {
    $pin disconnect
    $pin connect $tap_net
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_top_tap]
  [$tap findITerm A] connect $port_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {round(($port_x + 2.0) * $dbu)}] [expr {round($base_y * $dbu)}]
  $tap setPlacementStatus PLACED
  $tap setDoNotTouch 1

  # Run the trunk up the spine in equal steps
  set step $::env(TOP_TRUNK_STEP)
  set rise [expr {$channel_y - $base_y}]
  set steps [expr {max(1, int(ceil($rise / $step)))}]
  set net $port_net
  for {set index 0} {$index < $steps} {incr index} {
    set y [expr {$base_y + $index * $rise / $steps}]
    set net [top_clock_buffer clock_trunk_spine$index $master [expr {$port_x - 2.0}] $y $net]
  }

  # Split west and east along the channel, one buffer for each pair of lanes
  set centre_y [expr {$channel_y - 0.5}]
  foreach side {west east} x [list $west_x $east_x] {
    set branch [top_clock_buffer clock_trunk_${side}0 $master $port_x $centre_y $net]
    set leaf [top_clock_buffer clock_trunk_${side}1 $master $x $centre_y $branch]
    foreach lane [expr {$side eq "west" ? {0 2} : {1 3}}] {
      set pin [lindex $lane_pins $lane]
      $pin disconnect
      $pin connect $leaf
    }
  }
  puts [format "Clock trunk: %d spine steps to y %.1f, branches at x %.1f and %.1f, %d sinks on the tap" \
    $steps $channel_y $west_x $east_x [llength $sinks]]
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

top_build_clock_trunk
top_name_ring_clock
