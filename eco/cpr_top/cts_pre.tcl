# Before the top's clock tree, release 1.1

# Apply the ECO's own settings, which the database keeps
if {[info exists ::env(ECO_OPTIONS)]} {
  source $::env(ECO_OPTIONS)
}

# Add the new lane's own M6 obstructions to the lane's abstract
# The start database keeps the released lane's abstract, and the router
# takes each lane's obstructions from it, even once the instances take the
# new abstract's master, so it twice drew a top wire onto a wire of the new
# lane beside a side pin (runs eco-top-13 and eco-top-15). As obstructions
# of the top they kept the router off, but sign-off then counted 20
# end-of-line markers against them (run eco-top-17). Every M6 obstruction of
# the new abstract that the released one lacks joins the released one;
# those of the released lane stay, since a box of a library cell cannot be
# taken out.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set lane_master [[ord::get_db] findMaster cpr_lane]
set released {}
foreach box [$lane_master getObstructions] {
  if {[$box getTechLayer] eq $m6} {
    dict set released [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}
set added 0
set section ""
set lef [open $::env(TOP_LANE_VIEWS)/cpr_lane.lef]
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq "OBS"} {
    set section obs
  } elseif {$section ne "" && [lindex $words 0] eq "LAYER"} {
    set section [expr {[lindex $words 1] eq "M6" ? "m6" : "obs"}]
  } elseif {$section eq "m6" && [lindex $words 0] eq "RECT"} {
    set rect [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {![dict exists $released $rect]} {
      odb::dbBox_create $lane_master $m6 {*}$rect
      incr added
    }
  } elseif {$section ne "" && $words eq "END"} {
    set section ""
  }
}
close $lef
puts "ECO: $added M6 obstructions of the new lane abstract added to the released one"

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

# Feed every tap through a chain of trunk buffers
# A lane register's clock runs through the trunk, then the lane's buffers
# spaced some 50 to 90 um apart on M5, and wire delay hardly changes from SS
# to FF while a cell's shrinks to about 0.6. A group fed from the port or the
# spine's foot holds far less wire, so no balance cell meets the lanes at
# both corners (run top-eco-01: the south group 14.9 ps late at SS and 39.0
# ps early at FF), and one fed from the lane leaves with a chain at the
# trunk's step came 45 to 65 ps late (run top-eco-02). Each tap therefore
# takes the feed point on the trunk and the chain's step that bring it
# nearest the lanes at both corners without passing them (clock_feed.tcl,
# after the tree); the balance step trims what remains.
proc top_eco_feed {tap source x0 y0 name step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::env(TOP_TRUNK_CELL)
  set root [top_clock_buffer clock_eco_feed_${name}_root $master $x0 $y0 $source]
  lassign [$tap getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set end [top_clock_chain clock_eco_feed_${name}_chain $master $root $x0 $y0 $x $y $step]
  set input [$tap findITerm A]
  $tap setDoNotTouch 0
  $input disconnect
  $input connect $end
  $tap setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[regexp "^clock_eco_feed_${name}_(root|chain\\d+)\$" [$inst getName]]} {
      top_join_strip $inst
    }
  }
}

# Take a tap's feed out again, back to a given net
proc top_eco_unfeed {tap name net} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  $tap setDoNotTouch 0
  $input disconnect
  $input connect $net
  $tap setDoNotTouch 1
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_eco_feed_${name}_(root|chain\\d+)\$" [$inst getName]]} {
      $inst setDoNotTouch 0
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Take out clock cells that drive nothing
proc top_eco_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^clock_(trunk|top|eco)_} [$inst getName]]} continue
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
  return $removed
}

# List the trunk's feed points: the port, each spine buffer and the two
# branches, each with its net and place
set ::top_eco_feeds {}
set cell [$block findInst clock_trunk_spine0]
lassign [$cell getLocation] x y
lappend ::top_eco_feeds [list foot [[$block findBTerm core_clk] getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match clock_trunk_spine* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set cell [$block findInst $name]
  lassign [$cell getLocation] x y
  lappend ::top_eco_feeds [list $name [[$cell findITerm Y] getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach side {west east} {
  set cell [$block findInst clock_trunk_${side}1]
  lassign [$cell getLocation] x y
  lappend ::top_eco_feeds [list $side [[$cell findITerm A] getNet] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Give every tap a first feed from the trunk's foot, and take out the old
# feeds, which now drive nothing
set ::top_eco_taps {}
set foot [lindex $::top_eco_feeds 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_top_tap_* $name]} continue
  set group [string range $name [string length clock_top_tap_] end]
  lappend ::top_eco_taps $name
  top_eco_feed $inst [lindex $foot 1] [lindex $foot 2] [lindex $foot 3] $group 1e9
}
puts "Clock trunk: [top_eco_sweep] old feed cells taken out"
