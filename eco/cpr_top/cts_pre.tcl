# Before the top's clock tree, release 1.1

# List the start cells, and hold them through legalization
# The lane ECO's helper serves the top alike.
source [file join [file dirname [info script]] ../cpr_lane/hold_placement.tcl]
lane_write_start

# The released trunk and group taps
source $::env(TOP_FLOW_DIR)/cts_pre.tcl

# Hang each group's lockup latches from a tap of their own
# A latch opens on the falling edge, which comes some 25 ps after the rising
# edge at SS behind the trunk and a group's chain, so latches and registers
# of one group cannot meet the lanes together from one tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group {south spine north west east0 east1 east2} {
  set tap [$block findInst clock_top_tap_$group]
  if {$tap eq "NULL"} continue
  set latches {}
  foreach pin [[[$tap findITerm Y] getNet] getITerms] {
    if {[string match DLL* [[[$pin getInst] getMaster] getName]]} {
      lappend latches $pin
    }
  }
  if {![llength $latches]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $latches {
    set box [[$pin getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x [expr {$sum_x / [llength $latches]}]
  set y [expr {$sum_y / [llength $latches]}]
  set net [top_clock_tap clock_top_tap_${group}_latch $::env(TOP_TRUNK_CELL) $x $y \
    [[$tap findITerm A] getNet] "$::env(TOP_CLOCK_TAP_NET)_${group}_latch"]
  foreach pin $latches {
    $pin disconnect
    $pin connect $net
  }
  puts [format "Clock trunk: %s latch tap at (%.1f, %.1f) with %d latches" $group $x $y [llength $latches]]
}

# Feed every tap from the trunk through a chain like the lanes' own tree
# A lane register's clock runs through the trunk, then the lane's buffers
# spaced some 50 to 90 um apart on M5, and wire delay hardly changes from SS
# to FF while a cell's shrinks to about 0.6. A group fed from the port or the
# spine's foot holds far less wire, so no balance cell meets the lanes at
# both corners (run top-eco-01: the south group 14.9 ps late at SS and 39.0
# ps early at FF). Each register tap therefore starts from a copy of the lane
# leaf on its branch, and each latch tap from the top of the spine, two
# stages earlier, since a latch's falling edge comes later than a rising
# one; a chain of trunk buffers at the trunk's step runs from there to the
# tap, and the balance step trims what remains.
proc top_eco_feed {tap source x0 y0 name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::env(TOP_TRUNK_CELL)
  set root [top_clock_buffer clock_eco_feed_${name}_root $master $x0 $y0 $source]
  lassign [$tap getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set end [top_clock_chain clock_eco_feed_${name}_ $master $root $x0 $y0 $x $y $::env(TOP_ECO_FEED_STEP)]
  set input [$tap findITerm A]
  $tap setDoNotTouch 0
  $input disconnect
  $input connect $end
  $tap setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match clock_eco_feed_${name}_* [$inst getName]]} {
      top_join_strip $inst
    }
  }
}

set spine_top [$block findInst clock_trunk_spine[expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_trunk_spine*]] - 1}]]
set spine_net [[$spine_top findITerm Y] getNet]
lassign [$spine_top getLocation] spine_x spine_y
set spine_x [expr {$spine_x / double($dbu)}]
set spine_y [expr {$spine_y / double($dbu)}]
set middle_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_top_tap_* $name]} continue
  set group [string range $name [string length clock_top_tap_] end]
  if {[string match *_latch $group]} {
    top_eco_feed $inst $spine_net $spine_x $spine_y $group
    continue
  }
  lassign [$inst getLocation] x y
  set side [expr {$x / double($dbu) < $middle_x ? "west" : "east"}]
  set leaf [$block findInst clock_trunk_${side}1]
  lassign [$leaf getLocation] leaf_x leaf_y
  top_eco_feed $inst [[$leaf findITerm A] getNet] [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}] $group
}

# Take out the trunk's old feeds, which now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]] && ![string match clock_top_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] > 1} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    set found 1
  }
}
puts "Clock trunk: every tap fed from the trunk's end, $removed old feed cells taken out"
