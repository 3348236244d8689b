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

# Return a group's earliest, mean and latest sink arrival at each corner
# A group of more than 100 sinks is sampled.
proc top_eco_spans {pins edge corners} {
  set step [expr {[llength $pins] > 100 ? $::env(TOP_ECO_SAMPLE) : 1}]
  lmap corner $corners {
    set values {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend values [top_eco_arrival [lindex $pins $index] $corner $edge]
    }
    list [tcl::mathfunc::min {*}$values] [top_mean $values] [tcl::mathfunc::max {*}$values]
  }
}

# Return how far a group's sinks reach outside the window round the lanes at
# the worse corner, negative while they lie inside it
# A top register must lie within 30 ps of every lane register, so its window
# runs from the latest lane register less 30 ps to the earliest plus 30 ps.
# The settings give it about the lanes' mean, less a margin, at each corner.
proc top_eco_excess {spans target corners} {
  set excess -1e9
  foreach span $spans value $target corner $corners {
    lassign $span low mean high
    lassign $::env([dict get {slow TOP_ECO_WINDOW_SLOW fast TOP_ECO_WINDOW_FAST} $corner]) early late
    set excess [expr {max($excess, ($high - $value) - $late, $early - ($low - $value))}]
  }
  return $excess
}

# Return the gaps of a group's mean to the lanes, as text
proc top_eco_gaps {spans target} {
  join [lmap span $spans value $target {format %+.1f [expr {$value - [lindex $span 1]}]}] " / "
}

# Return each tap that has sinks, with the edge it is weighed at and its
# sinks' clock pins
proc top_eco_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clock_top_tap_* $name]} continue
    set edge [expr {[string match *_latch $name] ? "fall" : "rise"}]
    set pins [top_eco_sinks [[[$inst findITerm Y] getNet] getName]]
    if {[llength $pins]} {
      dict set taps $name [list $edge $pins]
    }
  }
  return $taps
}

# Return the lanes' register arrival at each corner, less the aim
proc top_eco_lanes {corners} {
  set lane_pins [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}]
  lmap corner $corners {
    expr {[top_mean [lmap pin $lane_pins {top_clock_arrival $pin $corner}]] + [top_lane_insertion $corner] - $::env(TOP_BALANCE_AIM)}
  }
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

# Delay each tap one balance cell at a time until its sinks sit in the
# window round the lanes at both corners
# While both corners are far early, each step adds the first cell of the
# balance list, which shrinks least from SS to FF. Near the lanes, each step
# tries every cell of the list ahead of the tap's chain and keeps the one that
# leaves the most margin inside the window at the worse corner, so that cells
# that shrink by different shares from SS to FF make up for a group whose
# path does not scale as the lanes' does. A tap stops when no cell gains.
# Latch taps are weighed at the falling edge.
set ::top_eco_cells 0
proc top_eco_balance {corners} {
  set block [ord::get_db_block]
  set taps [top_eco_taps]
  estimate_parasitics -placement
  set target [top_eco_lanes $corners]
  set added 0
  dict for {name entry} $taps {
    lassign $entry edge pins
    set tap [$block findInst $name]
    set spans [top_eco_spans $pins $edge $corners]
    set miss [top_eco_excess $spans $target $corners]
    for {set step 0} {$step < $::env(TOP_ECO_STEPS)} {incr step} {
      # Far from the lanes at both corners, take the first cell untried
      set near [tcl::mathfunc::min {*}[lmap span $spans value $target {expr {$value - [lindex $span 1]}}]]
      if {$near > $::env(TOP_ECO_COARSE)} {
        set ::env(TOP_BALANCE_CELL) [lindex $::env(TOP_ECO_CELLS) 0]
        top_balance_buffer "clock_eco_balance_${name}_[incr ::top_eco_cells]" [top_eco_head $tap]
        incr added
        estimate_parasitics -placement
        set spans [top_eco_spans $pins $edge $corners]
        set miss [top_eco_excess $spans $target $corners]
        continue
      }
      set best {}
      foreach master $::env(TOP_ECO_CELLS) {
        set ::env(TOP_BALANCE_CELL) $master
        set head [top_eco_head $tap]
        set cell [top_balance_buffer "clock_eco_balance_${name}_[incr ::top_eco_cells]" $head]
        estimate_parasitics -placement
        set trial [top_eco_spans $pins $edge $corners]
        set trial_miss [top_eco_excess $trial $target $corners]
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
      set spans [lindex $best 2]
    }
    detailed_placement
    estimate_parasitics -placement
    set spans [top_eco_spans $pins $edge $corners]
    puts [format "Clock balance: %s %s, gaps %s ps, %+.1f ps outside the window" $name $edge \
      [top_eco_gaps $spans $target] [top_eco_excess $spans $target $corners]]
  }
  detailed_placement
  puts "Clock balance: $added balance cells"
}

# Return what the balance would leave outside the window
# The balance can only add delay, from cells whose SS delay is 1.55 to 1.85
# times their FF delay, so a tap that is early by much more at FF than at
# SS, or late at either, keeps a miss that no cell closes.
proc top_eco_residual {spans target corners} {
  lassign $spans slow fast
  set best 1e9
  foreach ratio {1.55 1.6 1.7 1.85} {
    for {set delay 0.0} {$delay <= 200.0} {set delay [expr {$delay + 0.5}]} {
      set shifted [list [lmap value $slow {expr {$value + $ratio * $delay}}] [lmap value $fast {expr {$value + $delay}}]]
      set miss [top_eco_excess $shifted $target $corners]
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
        set spans [top_eco_spans $pins $edge $corners]
        set score [top_eco_residual $spans $target $corners]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $point $net $x $y $step [top_eco_gaps $spans $target]]
        }
      }
    }
    lassign $best score point net x y step gaps
    top_eco_unfeed $tap $group $foot
    top_eco_feed $tap $net $x $y $group $step
    detailed_placement
    puts [format "Clock feed: %s from %s at a step of %s um, gaps %s ps, %+.1f ps outside the window after the balance" \
      $name $point $step $gaps $score]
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
    set spans [top_eco_spans $pins $edge $corners]
    puts [format "Clock balance %s: %s, gaps %s ps, %+.1f ps outside the window" $what $name \
      [top_eco_gaps $spans $target] [top_eco_excess $spans $target $corners]]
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
# routing stands. A tap whose sinks reach outside the window is mended: each
# pass tries every cell of its feed at each voltage and keeps the one that
# leaves the least outside, until none is left.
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
    set spans [top_eco_spans $pins $edge $corners]
    set before [top_eco_gaps $spans $target]
    set miss [top_eco_excess $spans $target $corners]
    set chain [top_eco_chain $inst]
    for {set pass 0} {$pass < 3 && $miss > 0.0} {incr pass} {
      set changed 0
      foreach cell $chain {
        if {$miss <= 0.0} break
        set current [[$cell getMaster] getName]
        set best [list $miss $current]
        foreach master [top_eco_flavors $current] {
          if {$master eq $current} continue
          top_eco_swap $cell $master
          set trial [top_eco_excess [top_eco_spans $pins $edge $corners] $target $corners]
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
    set spans [top_eco_spans $pins $edge $corners]
    puts [format "Clock balance routed: %s %s, %d feed cells, gaps %s ps, then %s ps, %+.1f ps outside the window" \
      $name $edge [llength $chain] $before [top_eco_gaps $spans $target] [top_eco_excess $spans $target $corners]]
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

# Bring each leaf of the top's trees into the window on the routed top by
# its threshold voltage
# Under one tap the registers spread by up to 23 ps at SS (the spine, run
# eco-top-15), which a tap's balance cannot move. A leaf whose sinks reach
# outside the window takes the voltage that leaves the least outside. Leaves
# of latches are weighed at the falling edge, and a leaf that drives both
# kinds is left as it is.
proc top_eco_leaf_flavors {corners} {
  set block [ord::get_db_block]
  set target [top_eco_lanes $corners]
  set changed 0
  set count 0
  set worst_before -1e9
  set worst_after -1e9
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clock_top_* [$inst getName]]} continue
    set registers {}
    set latches {}
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match DLL* [get_property $cell ref_name]]} {
        lappend latches $pin
      } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
        lappend registers $pin
      }
    }
    if {[llength $registers] && [llength $latches]} continue
    set pins [concat $registers $latches]
    if {![llength $pins]} continue
    set edge [expr {[llength $latches] ? "fall" : "rise"}]
    set step [expr {max(1, [llength $pins] / 8)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend sample [lindex $pins $index]
    }
    incr count
    set miss [top_eco_excess [top_eco_spans $sample $edge $corners] $target $corners]
    set worst_before [expr {max($worst_before, $miss)}]
    set current [[$inst getMaster] getName]
    set best [list $miss $current]
    if {$miss > 0.0} {
      foreach master [top_eco_flavors $current] {
        if {$master eq $current} continue
        top_eco_swap $inst $master
        set trial [top_eco_excess [top_eco_spans $sample $edge $corners] $target $corners]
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
  puts [format "Clock balance routed: %d of %d leaves changed their threshold voltage, %+.1f ps outside the window at worst, then %+.1f ps" \
    $changed $count $worst_before $worst_after]
}

# Return spans moved by a given shift at each corner
proc top_eco_shift {spans shift} {
  lmap span $spans value $shift {lmap figure $span {expr {$figure + $value}}}
}

# Add balance cells on the routed top to the taps that routing left outside
# the window, and return the nets whose wires they cut
# The placement estimate missed some taps' routed arrivals by 10 to 14 ps
# at both corners, as a wire would (the west latch tap, run eco-top-24), and
# a threshold voltage moves SS two to three times as far as FF, so such a
# tap takes cells again. Each trial reads the placement estimate, moved by
# the tap's own offset between that estimate and the extracted top.
proc top_eco_routed_cells {corners} {
  set block [ord::get_db_block]
  set target [top_eco_lanes $corners]
  set taps {}
  dict for {name entry} [top_eco_taps] {
    lassign $entry edge pins
    set spans [top_eco_spans $pins $edge $corners]
    if {[top_eco_excess $spans $target $corners] <= 0.0} continue
    dict set taps $name [list $edge $pins $spans]
  }
  if {![dict size $taps]} {
    return {}
  }

  # Compare with the placement estimate
  estimate_parasitics -placement
  set estimate [top_eco_lanes $corners]
  set cut {}
  dict for {name entry} $taps {
    lassign $entry edge pins routed
    set tap [$block findInst $name]
    set estimated [top_eco_spans $pins $edge $corners]
    set shift [lmap span $routed value $target guess $estimated other $estimate {
      expr {([lindex $span 1] - $value) - ([lindex $guess 1] - $other)}
    }]
    set miss [top_eco_excess [top_eco_shift $estimated $shift] $estimate $corners]
    set before $miss
    set added 0
    for {set step 0} {$step < $::env(TOP_ECO_STEPS)} {incr step} {
      set best {}
      foreach master $::env(TOP_ECO_CELLS) {
        set ::env(TOP_BALANCE_CELL) $master
        set head [top_eco_head $tap]
        set cell [top_balance_buffer "clock_eco_balance_routed_${name}_[incr ::top_eco_cells]" $head]
        estimate_parasitics -placement
        set trial [top_eco_excess [top_eco_shift [top_eco_spans $pins $edge $corners] $shift] $estimate $corners]
        if {$best eq "" || $trial < [lindex $best 0]} {
          set best [list $trial $master]
        }
        top_balance_remove $cell $head
      }
      if {[lindex $best 0] >= $miss - 0.1} break
      set head [top_eco_head $tap]
      set net [[$head findITerm A] getNet]
      set ::env(TOP_BALANCE_CELL) [lindex $best 1]
      top_balance_buffer "clock_eco_balance_routed_${name}_[incr ::top_eco_cells]" $head
      if {[lsearch -exact $cut $net] < 0} {
        lappend cut $net
      }
      incr added
      set miss [lindex $best 0]
    }
    puts [format "Clock balance routed: %s %s, %d cells added, %+.1f ps outside the window, then %+.1f ps by the estimate" \
      $name $edge $added $before $miss]
  }
  return $cut
}
