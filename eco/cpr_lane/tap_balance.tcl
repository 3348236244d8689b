# Balance of the lane's taps

# Estimate parasitics while settings are tried
# After global routing, a tried setting only swaps masters, whose wires keep
# their estimate.
proc lane_estimate {} {
  if {!$::lane_routed} {
    estimate_parasitics -placement
  }
}

# Estimate parasitics once the changed cells are legalized
proc lane_estimate_placed {} {
  if {$::lane_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}
if {![info exists ::lane_routed]} {
  set ::lane_routed 0
}

# Return the mean of early and late clock arrival at a pin, at one corner
proc lane_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 941 "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Return the sink clock pins under a net, through the tree's buffers
proc lane_tree_sinks {name} {
  set sinks {}
  set nets [list [get_nets $name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match clkbuf* [get_full_name $cell]] || [string match clock_* [get_full_name $cell]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the mean arrival of every step-th sink under a tap at each corner
proc lane_tap_means {pins corners} {
  set means {}
  foreach corner $corners {
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $::env(LANE_BALANCE_SAMPLE)} {
      set total [expr {$total + [lane_clock_arrival [lindex $pins $index] $corner]}]
      incr count
    }
    lappend means [expr {$total / $count}]
  }
  return $means
}

# Return the larger of a tap's gaps to the aim at the corners
proc lane_tap_miss {means aim} {
  tcl::mathfunc::max {*}[lmap mean $means target $aim {expr {abs($target - $mean)}}]
}

# Return the mean of a list
proc lane_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Put a delay buffer ahead of a tap's head cell and return it
proc lane_balance_buffer {name head} {
  set block [ord::get_db_block]
  set input [$head findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_BALANCE_CELL)] $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $head setDoNotTouch 0
  $input disconnect
  $input connect $out
  $head setDoNotTouch 1
  lassign [$head getLocation] x y
  $cell setLocation $x [expr {$y + 270}]
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  return $cell
}

# Take a delay buffer out again
proc lane_balance_remove {cell} {
  set block [ord::get_db_block]
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  foreach pin [$out_net getITerms] {
    if {[$pin isOutputSignal]} continue
    set load [$pin getInst]
    $load setDoNotTouch 0
    $pin disconnect
    $pin connect $in_net
    $load setDoNotTouch 1
  }
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

# Return the median of a set of arrivals at each corner
proc lane_median_aim {means} {
  set aim {}
  foreach index {0 1} {
    set values [lsort -real [lmap {key pair} $means {lindex $pair $index}]]
    lappend aim [lindex $values [expr {[llength $values] / 2}]]
  }
  return $aim
}

# Delay each early tap until its sinks meet the latest tap's at both corners
# Without delay buffers, the taps are sized to their median instead, unless
# the caller asks for the latest. The same serves the trunk's nodes.
# The aim is the latest tap as built, at each corner. Each earlier tap tries
# its settings in turn, from no delay buffer and the strongest tap cell
# through weaker tap cells and then one more buffer at a time, and keeps the
# setting whose larger gap of the two corners is least, since a buffer and a
# wire shrink by different shares from SS to FF.
proc lane_balance_taps {taps corners {aim_at ""} {sizes ""}} {
  set block [ord::get_db_block]
  set sinks {}
  foreach tap $taps {
    set pins [lane_tree_sinks $tap]
    if {![llength $pins]} {
      utl::error FLW 942 "no sinks under tap net $tap"
    }
    dict set sinks $tap $pins
  }
  lane_estimate
  set means [dict map {tap pins} $sinks {lane_tap_means $pins $corners}]
  set latest [lindex [dict keys $means] 0]
  dict for {tap values} $means {
    if {[lane_mean $values] > [lane_mean [dict get $means $latest]]} {
      set latest $tap
    }
  }
  set aim [dict get $means $latest]
  if {$aim_at eq "median" || ($aim_at eq "" && $::env(LANE_BALANCE_CHAIN) == 0)} {
    set aim [lane_median_aim $means]
  }
  lane_balance_print "as built" $means $aim

  if {$sizes eq ""} {
    set sizes $::env(LANE_TAP_SIZES)
  }
  for {set pass 0} {$pass < $::env(LANE_BALANCE_ROUNDS)} {incr pass} {
    set changed 0
    foreach tap $taps {
      set cell [[[$block findNet $tap] getFirstOutput] getInst]
      set miss [lane_tap_miss [lane_tap_means [dict get $sinks $tap] $corners] $aim]
      if {$miss <= $::env(LANE_BALANCE_WINDOW)} continue
      set best [list $miss [[$cell getMaster] getName] [lane_balance_chain $cell]]
      set start $best

      # Walk the settings from the earliest to the latest, stopping once both
      # corners are past the aim
      set past 0
      for {set chain 0} {$chain <= $::env(LANE_BALANCE_CHAIN) && !$past} {incr chain} {
        foreach size $sizes {
          lane_balance_set $cell $size $chain $tap
          lane_estimate
          set values [lane_tap_means [dict get $sinks $tap] $corners]
          set miss [lane_tap_miss $values $aim]
          if {$miss < [lindex $best 0]} {
            set best [list $miss $size $chain]
          }
          set past 1
          foreach value $values target $aim {
            if {$value < $target} {
              set past 0
            }
          }
          if {$past} break
        }
      }
      lane_balance_set $cell [lindex $best 1] [lindex $best 2] $tap
      if {$best ne $start} {
        set changed 1
      }
    }
    lane_estimate
    set means [dict map {tap pins} $sinks {lane_tap_means $pins $corners}]
    lane_balance_print "pass $pass" $means $aim
    if {!$changed} break
  }
  detailed_placement
  lane_estimate_placed
  set means [dict map {tap pins} $sinks {lane_tap_means $pins $corners}]
  lane_balance_print "placed" $means $aim
  set added 0
  foreach tap $taps {
    set cell [[[$block findNet $tap] getFirstOutput] getInst]
    incr added [lane_balance_chain $cell]
    puts [format "Tap balance: %s %s, %d delay buffers, %s ps" $tap [[$cell getMaster] getName] \
      [lane_balance_chain $cell] [join [lmap value [dict get $means $tap] target $aim {format %+.1f [expr {$value - $target}]}] " / "]]
  }
  puts "Tap balance: $added delay buffers"
}

# Return the number of delay buffers ahead of a tap cell
proc lane_balance_chain {cell} {
  set count 0
  set driver [[[$cell findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_balance_* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}

# Return the delay buffer farthest ahead of a tap cell, or the cell itself
proc lane_balance_head {cell} {
  set head $cell
  for {set index 0} {$index < [lane_balance_chain $cell]} {incr index} {
    set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
  }
  return $head
}

# Give a tap its cell and its number of delay buffers
proc lane_balance_set {cell size chain tap} {
  lane_balance_resize $cell $size
  while {[lane_balance_chain $cell] > $chain} {
    lane_balance_remove [lane_balance_head $cell]
  }
  while {[lane_balance_chain $cell] < $chain} {
    lane_balance_buffer "clock_balance_[lane_balance_chain $cell]_[$cell getName]" [lane_balance_head $cell]
  }
}

# Swap a fixed tree cell's master
proc lane_balance_resize {cell master} {
  $cell setDoNotTouch 0
  $cell swapMaster [[ord::get_db] findMaster $master]
  $cell setDoNotTouch 1
}

# Print the taps' range at each corner against the aim
proc lane_balance_print {what means aim} {
  set text {}
  foreach target $aim index {0 1} {
    set values [lmap {tap pair} $means {lindex $pair $index}]
    lappend text [format "%.1f to %.1f ps (aim %.1f)" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
  puts "Tap balance: $what, taps [join $text { and }]"
}

# Size each designed leaf buffer so that its sinks meet the leaves' median
# at both corners
# Only the buffer's master changes, so the wires' parasitics stand and each
# setting is timed without a new estimate.
proc lane_balance_leaves {corners} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      dict set leaves $inst [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"]
    }
  }
  set means [dict map {inst pins} $leaves {lane_tap_means $pins $corners}]
  set aim [lane_median_aim $means]
  lane_balance_print "leaves as built" $means $aim
  set changed 0
  dict for {inst pins} $leaves {
    set best [list [lane_tap_miss [dict get $means $inst] $aim] [[$inst getMaster] getName]]
    if {[lindex $best 0] <= $::env(LANE_BALANCE_WINDOW)} continue
    set start $best
    foreach size $::env(LANE_LEAF_SIZES) {
      lane_balance_resize $inst $size
      set miss [lane_tap_miss [lane_tap_means $pins $corners] $aim]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $size]
      }
    }
    lane_balance_resize $inst [lindex $best 1]
    if {$best ne $start} {
      incr changed
    }
  }
  detailed_placement
  lane_estimate_placed
  set means [dict map {inst pins} $leaves {lane_tap_means $pins $corners}]
  lane_balance_print "leaves placed" $means $aim
  puts "Leaf balance: $changed of [dict size $leaves] leaf buffers sized"
}

# Return the output nets of the trunk's nodes at one level below the root
proc lane_level_nets {level} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_tree_\\d{$level}\$" [$inst getName]]} {
      lappend nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  return [lsort $nets]
}

# Size the trunk's nodes level by level to the latest of their level, then
# the taps and the designed leaves to their median
proc lane_balance_tree {corners} {
  for {set level 1} {$level < $::env(LANE_TREE_LEVELS)} {incr level} {
    lane_balance_taps [lane_level_nets $level] $corners latest $::env(LANE_TRUNK_SIZES)
  }
  lane_balance_taps [lane_level_nets $::env(LANE_TREE_LEVELS)] $corners median
  if {$::env(LANE_LEAF_SIZE) > 0} {
    lane_balance_leaves $corners
  }
}
