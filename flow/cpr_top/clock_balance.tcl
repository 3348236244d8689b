# Balance of the top's tap against the lanes' registers

# Return the mean of early and late clock arrival at a pin, at one corner
proc top_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 923 "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Return the lane's own insertion delay at the slow corner from its view
# The view gives the early and late tree path, each against the slew at the
# clock pin; the first entries stand for the trunk's sharp edge.
proc top_lane_insertion {} {
  set text [read [open $::env(TOP_LANE_VIEWS)/cpr_lane_SS.lib]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[0-9.\]+)" $text -> value]} {
      utl::error FLW 924 "no $kind in the lane's slow view"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Delay the tap or the trunk one buffer at a time until the means meet
proc top_balance_tap {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion [top_lane_insertion]
  set lane_pins [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}]
  for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set lanes 0.0
    foreach pin $lane_pins {
      set lanes [expr {$lanes + ([top_clock_arrival $pin $corner] + $insertion) / 4.0}]
    }
    set top [mean_clock_arrival core_clk $corner]
    set gap [expr {$lanes - $top}]
    puts [format "Clock balance: lane registers %.1f ps, top registers %.1f ps, gap %.1f ps" $lanes $top $gap]
    if {abs($gap) <= $::env(TOP_BALANCE_WINDOW)} {
      return
    }

    # Put a buffer ahead of the later side's first cell
    set first [$block findInst [expr {$gap > 0 ? "clock_top_tap" : "clock_trunk_spine0"}]]
    set input [$first findITerm A]
    set net [$input getNet]
    set name "clock_balance$round"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_BALANCE_CELL)] $name]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $first setDoNotTouch 0
    $input disconnect
    $input connect $out
    $first setDoNotTouch 1
    set box [$first getBBox]
    $cell setLocation [$box xMin] [expr {[$box yMin] + 270}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    detailed_placement
  }
  puts "Clock balance: stopped after $::env(TOP_BALANCE_ROUNDS) rounds"
}
