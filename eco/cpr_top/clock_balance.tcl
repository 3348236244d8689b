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

# Return the masters of a cell's size at each threshold voltage
proc top_eco_flavors {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return [list $master]
  }
  set masters {}
  foreach vt {R L SL} {
    if {[[ord::get_db] findMaster $stem$vt] ne "NULL"} {
      lappend masters $stem$vt
    }
  }
  return $masters
}

# Return a tap and the cells of its own feed above it: balance cells and
# feed buffers that drive nothing else
proc top_eco_chain {tap} {
  set group [string range [$tap getName] [string length clock_top_tap_] end]
  set chain [list $tap]
  set cell $tap
  while {1} {
    set net [[$cell findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match clock_eco_balance_* [$inst getName]] && ![string match clock_eco_feed_${group}_* [$inst getName]]} break
    lappend chain $inst
    set cell $inst
  }
  return $chain
}

# Change a clock cell's master
proc top_eco_swap {cell master} {
  set touch [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $master]
  $cell setDoNotTouch $touch
}

# Bring each tap to the lanes on the routed top by the threshold voltage of
# its feed's cells
# The placement estimate takes every clock wire on M5 with no detour. Once
# routed, the east strip's feeds ran up to half as long again round the FEC
# bus, and its middle tap came 38 ps after the lanes (run eco-top-13). A cell
# of another threshold voltage has the same footprint and pins, so the
# routing stands. Each pass tries every cell of a tap's feed at each voltage
# and keeps the one that leaves the smaller of the corners' gaps.
proc top_eco_flavor_balance {corners} {
  set block [ord::get_db_block]
  set target [top_eco_lanes $corners]
  set swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_top_tap_* $name]} continue
    set edge [expr {[string match *_latch $name] ? "fall" : "rise"}]
    set pins [top_eco_sinks [[[$inst findITerm Y] getNet] getName]]
    if {![llength $pins]} continue
    set means [top_eco_means $pins $edge $corners]
    set before [join [lmap mean $means value $target {format %+.1f [expr {$value - $mean}]}] " / "]
    set miss [top_eco_miss $means $target]
    set chain [top_eco_chain $inst]
    for {set pass 0} {$pass < 3 && $miss > $::env(TOP_ECO_WINDOW)} {incr pass} {
      set changed 0
      foreach cell $chain {
        set current [[$cell getMaster] getName]
        set best [list $miss $current]
        foreach master [top_eco_flavors $current] {
          if {$master eq $current} continue
          top_eco_swap $cell $master
          set trial [top_eco_miss [top_eco_means $pins $edge $corners] $target]
          if {$trial < [lindex $best 0] - 0.1} {
            set best [list $trial $master]
          }
        }
        top_eco_swap $cell [lindex $best 1]
        if {[lindex $best 1] ne $current} {
          incr changed
          incr swaps
        }
        set miss [lindex $best 0]
      }
      if {!$changed} break
    }
    set means [top_eco_means $pins $edge $corners]
    puts [format "Clock balance routed: %s %s, %d feed cells, gaps %s ps, then %s ps" $name $edge [llength $chain] \
      $before [join [lmap mean $means value $target {format %+.1f [expr {$value - $mean}]}] " / "]]
  }
  puts "Clock balance routed: $swaps cells changed their threshold voltage"
}

# Even out the lane pins on the routed top by the threshold voltage of the
# trunk's two branches
# The lane leaves' sizes, chosen on global-route parasitics, left lanes 0
# and 2 12 ps after lanes 1 and 3 at SS once routed (run eco-top-15).
proc top_eco_lane_flavors {corners} {
  set block [ord::get_db_block]
  set west [get_pins u_lane0/core_clk]
  set east [get_pins u_lane1/core_clk]
  set miss_of {apply {{west east corners} {
    set miss 0.0
    foreach corner $corners {
      set miss [expr {max($miss, abs([top_clock_arrival $west $corner] - [top_clock_arrival $east $corner]))}]
    }
    return $miss
  }}}
  set miss [{*}$miss_of $west $east $corners]
  set before $miss
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach name {clock_trunk_west1 clock_trunk_east1 clock_trunk_west0 clock_trunk_east0} {
      set cell [$block findInst $name]
      if {$cell eq "NULL"} continue
      set current [[$cell getMaster] getName]
      set best [list $miss $current]
      foreach master [top_eco_flavors $current] {
        if {$master eq $current} continue
        top_eco_swap $cell $master
        set trial [{*}$miss_of $west $east $corners]
        if {$trial < [lindex $best 0] - 0.1} {
          set best [list $trial $master]
        }
      }
      top_eco_swap $cell [lindex $best 1]
      set miss [lindex $best 0]
    }
  }
  puts [format "Clock balance routed: lane pins %.1f ps apart at most, then %.1f ps" $before $miss]
}

# Bring each leaf of the top's trees to the lanes on the routed top by its
# threshold voltage
# Under one tap the registers spread by up to 23 ps at SS (the spine, run
# eco-top-15), which a tap's balance cannot move. Leaves that drive latches
# are left as they are, since their group is weighed at the falling edge.
proc top_eco_leaf_flavors {corners} {
  set block [ord::get_db_block]
  set target [top_eco_lanes $corners]
  set changed 0
  set count 0
  set worst_before 0.0
  set worst_after 0.0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_top_* [$inst getName]] || [string match *_latch* [$inst getName]]} continue
    set pins {}
    set latches 0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match DLL* [get_property $cell ref_name]]} {
        incr latches
      } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
        lappend pins $pin
      }
    }
    if {![llength $pins] || $latches} continue
    set step [expr {max(1, [llength $pins] / 4)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend sample [lindex $pins $index]
    }
    incr count
    set mean_of {apply {{sample corners} {
      lmap corner $corners {top_mean [lmap pin $sample {top_eco_arrival $pin $corner rise}]}
    }}}
    set miss [top_eco_miss [{*}$mean_of $sample $corners] $target]
    set worst_before [expr {max($worst_before, $miss)}]
    set current [[$inst getMaster] getName]
    set best [list $miss $current]
    if {$miss > $::env(TOP_ECO_WINDOW)} {
      foreach master [top_eco_flavors $current] {
        if {$master eq $current} continue
        top_eco_swap $inst $master
        set trial [top_eco_miss [{*}$mean_of $sample $corners] $target]
        if {$trial < [lindex $best 0] - 0.1} {
          set best [list $trial $master]
        }
      }
      top_eco_swap $inst [lindex $best 1]
      if {[lindex $best 1] ne $current} {
        incr changed
      }
    }
    set worst_after [expr {max($worst_after, [lindex $best 0])}]
  }
  puts [format "Clock balance routed: %d of %d leaves changed their threshold voltage, worst gap %.1f ps, then %.1f ps" \
    $changed $count $worst_before $worst_after]
}
