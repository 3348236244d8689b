# Balance of the top's taps at both corners, release 1.1

# Return the mean of early and late arrival at a pin at one corner, of the
# rising edge, or of the falling edge less half a period
proc top_eco_arrival {pin corner edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head [expr {$edge eq "rise" ? "(core_clk ^) r " : "(core_clk v) r ---:--- f "}]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 951 "no core_clk $edge arrival at [get_full_name $pin]"
  }
  set shift [expr {$edge eq "rise" ? 0.0 : [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 1]]}]
  expr {($early + $late) / 2.0 - $shift}
}

# Return the sequential clock pins under a net, through the tree's buffers
proc top_eco_sinks {name} {
  set sinks {}
  set nets [list [get_nets $name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match clkbuf* [get_full_name $cell]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return a tap's mean arrival at each corner
proc top_eco_means {pins edge corners} {
  set means {}
  foreach corner $corners {
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $::env(TOP_ECO_SAMPLE)} {
      set total [expr {$total + [top_eco_arrival [lindex $pins $index] $corner $edge]}]
      incr count
    }
    lappend means [expr {$total / $count}]
  }
  return $means
}

# Return the lanes' register arrival at each corner, less the aim
proc top_eco_lanes {corners} {
  set lane_pins [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}]
  lmap corner $corners {
    expr {[top_mean [lmap pin $lane_pins {top_clock_arrival $pin $corner}]] + [top_lane_insertion $corner] - $::env(TOP_BALANCE_AIM)}
  }
}

# Return the larger of the corners' gaps between a tap and the lanes
proc top_eco_miss {means target} {
  tcl::mathfunc::max {*}[lmap mean $means value $target {expr {abs($value - $mean)}}]
}

# Return the cell at the head of a tap's chain of balance cells
proc top_eco_head {tap} {
  set head $tap
  while {1} {
    set driver [[[$head findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_eco_balance_* [[$driver getInst] getName]]} {
      return $head
    }
    set head [$driver getInst]
  }
}

# Even out the trunk's two lane leaves at both corners by their size
proc top_eco_leaves {corners} {
  set block [ord::get_db_block]
  set west [$block findInst clock_trunk_west1]
  set east [$block findInst clock_trunk_east1]
  set best {}
  foreach west_size $::env(TOP_ECO_LEAF_SIZES) {
    foreach east_size $::env(TOP_ECO_LEAF_SIZES) {
      foreach {cell size} [list $west $west_size $east $east_size] {
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster $size]
        $cell setDoNotTouch 1
      }
      if {![info exists ::top_eco_routed]} {
        estimate_parasitics -placement
      }
      set miss 0.0
      foreach corner $corners {
        set west_pin [top_clock_arrival [get_pins u_lane0/core_clk] $corner]
        set east_pin [top_clock_arrival [get_pins u_lane1/core_clk] $corner]
        set miss [expr {max($miss, abs($west_pin - $east_pin))}]
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $west_size $east_size]
      }
    }
  }
  foreach {cell size} [list $west [lindex $best 1] $east [lindex $best 2]] {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $size]
    $cell setDoNotTouch 1
  }
  puts [format "Clock balance: lane leaves %s and %s, lane pins %.1f ps apart at most" \
    [lindex $best 1] [lindex $best 2] [lindex $best 0]]
}

# Delay each tap one balance cell at a time until its sinks meet the lanes
# at both corners
# While both corners are far early, each step adds the first cell of the
# balance list. Near the lanes, each step tries every cell of the list ahead
# of the tap's chain and keeps the one that leaves the smaller of the two
# corners' gaps, so that
# cells that shrink by different shares from SS to FF make up for a group
# whose path does not scale as the lanes' does. A tap stops when no cell
# brings it nearer. Latch taps are weighed at the falling edge.
set ::top_eco_cells 0
proc top_eco_balance {corners} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_top_tap_* $name]} continue
    set edge [expr {[string match *_latch $name] ? "fall" : "rise"}]
    set pins [top_eco_sinks [[[$inst findITerm Y] getNet] getName]]
    if {![llength $pins]} continue
    dict set taps $name [list $edge $pins]
  }
  estimate_parasitics -placement
  set target [top_eco_lanes $corners]
  set added 0
  dict for {name entry} $taps {
    lassign $entry edge pins
    set tap [$block findInst $name]
    set means [top_eco_means $pins $edge $corners]
    set miss [top_eco_miss $means $target]
    for {set step 0} {$step < $::env(TOP_ECO_STEPS) && $miss > $::env(TOP_ECO_WINDOW)} {incr step} {
      # Far from the lanes at both corners, take the first cell untried
      set near [tcl::mathfunc::min {*}[lmap mean $means value $target {expr {$value - $mean}}]]
      if {$near > $::env(TOP_ECO_COARSE)} {
        set ::env(TOP_BALANCE_CELL) [lindex $::env(TOP_ECO_CELLS) 0]
        top_balance_buffer "clock_eco_balance_${name}_[incr ::top_eco_cells]" [top_eco_head $tap]
        incr added
        estimate_parasitics -placement
        set means [top_eco_means $pins $edge $corners]
        set miss [top_eco_miss $means $target]
        continue
      }
      set best {}
      foreach master $::env(TOP_ECO_CELLS) {
        set ::env(TOP_BALANCE_CELL) $master
        set head [top_eco_head $tap]
        set cell [top_balance_buffer "clock_eco_balance_${name}_[incr ::top_eco_cells]" $head]
        estimate_parasitics -placement
        set trial [top_eco_means $pins $edge $corners]
        set trial_miss [top_eco_miss $trial $target]
        if {$best eq "" || $trial_miss < [lindex $best 0]} {
          set best [list $trial_miss $master $trial]
        }
        top_balance_remove $cell $head
      }
      if {[lindex $best 0] >= $miss} break
      set ::env(TOP_BALANCE_CELL) [lindex $best 1]
      top_balance_buffer "clock_eco_balance_${name}_[incr ::top_eco_cells]" [top_eco_head $tap]
      incr added
      set miss [lindex $best 0]
      set means [lindex $best 2]
    }
    detailed_placement
    estimate_parasitics -placement
    set means [top_eco_means $pins $edge $corners]
    puts [format "Clock balance: %s %s, gaps %s ps" $name $edge \
      [join [lmap mean $means value $target {format %+.1f [expr {$value - $mean}]}] " / "]]
  }
  detailed_placement
  puts "Clock balance: $added balance cells"
}

# Return what the balance would leave of a tap's gaps at SS and FF
# The balance can only add delay, from cells whose SS delay is 1.6 to 1.85
# times their FF delay, so a tap that is early by much more at FF than at
# SS, or late at either, keeps a miss that no cell closes.
proc top_eco_residual {gaps} {
  lassign $gaps slow fast
  set best 1e9
  foreach ratio {1.6 1.7 1.85} {
    for {set delay 0.0} {$delay <= max($fast, 0.0) + 20.0} {set delay [expr {$delay + 0.5}]} {
      set miss [expr {max(abs($slow - $ratio * $delay), abs($fast - $delay))}]
      if {$miss < $best} {
        set best $miss
      }
    }
  }
  return $best
}

# Give each tap the feed point and chain step that leave the balance the
# least to miss
proc top_eco_choose_feeds {corners} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [top_eco_lanes $corners]
  set foot [lindex [lindex $::top_eco_feeds 0] 1]
  foreach name $::top_eco_taps {
    set tap [$block findInst $name]
    set group [string range $name [string length clock_top_tap_] end]
    set edge [expr {[string match *_latch $name] ? "fall" : "rise"}]
    set pins [top_eco_sinks [[[$tap findITerm Y] getNet] getName]]
    if {![llength $pins]} continue
    set best {}
    foreach feed $::top_eco_feeds {
      lassign $feed point net x y
      foreach step $::env(TOP_ECO_FEED_STEPS) {
        top_eco_unfeed $tap $group $foot
        top_eco_feed $tap $net $x $y $group $step
        estimate_parasitics -placement
        set gaps [lmap mean [top_eco_means $pins $edge $corners] value $target {expr {$value - $mean}}]
        set score [top_eco_residual $gaps]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $point $net $x $y $step $gaps]
        }
      }
    }
    lassign $best score point net x y step gaps
    top_eco_unfeed $tap $group $foot
    top_eco_feed $tap $net $x $y $group $step
    detailed_placement
    puts [format "Clock feed: %s from %s at a step of %s um, gaps %s ps, %.1f ps left for the balance" \
      $name $point $step [join [lmap gap $gaps {format %+.1f $gap}] " / "] $score]
  }
}

# Print each tap's gaps to the lanes at each corner
proc top_eco_report {what corners} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [top_eco_lanes $corners]
  foreach name $::top_eco_taps {
    set tap [$block findInst $name]
    set edge [expr {[string match *_latch $name] ? "fall" : "rise"}]
    set pins [top_eco_sinks [[[$tap findITerm Y] getNet] getName]]
    if {![llength $pins]} continue
    puts [format "Clock balance %s: %s, gaps %s ps" $what $name \
      [join [lmap mean [top_eco_means $pins $edge $corners] value $target {format %+.1f [expr {$value - $mean}]}] " / "]]
  }
}
