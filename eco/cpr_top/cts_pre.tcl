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
