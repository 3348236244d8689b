# Balance of the lane's taps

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
      if {[string match clkbuf* [get_full_name $cell]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the mean arrival of every step-th sink under a tap, over the corners
proc lane_tap_mean {pins corners} {
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $::env(LANE_BALANCE_SAMPLE)} {
    set pin [lindex $pins $index]
    foreach corner $corners {
      set total [expr {$total + [lane_clock_arrival $pin $corner]}]
      incr count
    }
  }
  expr {$total / $count}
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

# Delay each early tap until its sinks meet the latest tap's in the mean
# The aim is the latest tap as built. Each earlier tap tries its settings in
# turn, from no delay buffer and the strongest tap cell through weaker tap
# cells and then one more buffer at a time, and keeps the setting whose sinks
# come nearest the aim. Each gap is the mean of the corners' gaps, since a
# buffer and a wire shrink by different shares from SS to FF.
proc lane_balance_taps {taps corners} {
  set block [ord::get_db_block]
  set sinks {}
  foreach tap $taps {
    set pins [lane_tree_sinks $tap]
    if {![llength $pins]} {
      utl::error FLW 942 "no sinks under tap net $tap"
    }
    dict set sinks $tap $pins
  }
  estimate_parasitics -placement
  set means [dict map {tap pins} $sinks {lane_tap_mean $pins $corners}]
  set aim [tcl::mathfunc::max {*}[dict values $means]]
  lane_balance_print "as built" $means $aim
  set sizes $::env(LANE_TAP_SIZES)
  set added 0
  for {set pass 0} {$pass < $::env(LANE_BALANCE_ROUNDS)} {incr pass} {
    set changed 0
    foreach tap $taps {
      set cell [[[$block findNet $tap] getFirstOutput] getInst]
      set mean [lane_tap_mean [dict get $sinks $tap] $corners]
      if {abs($aim - $mean) <= $::env(LANE_BALANCE_WINDOW)} continue
      set best [list [expr {abs($aim - $mean)}] [[$cell getMaster] getName] [lane_balance_chain $cell]]
      set start $best

      # Walk the settings from the earliest to the latest, stopping past the aim
      set chain 0
      lane_balance_set $cell [lindex $sizes 0] 0 $tap
      while {$chain <= $::env(LANE_BALANCE_CHAIN)} {
        foreach size $sizes {
          lane_balance_set $cell $size $chain $tap
          estimate_parasitics -placement
          set mean [lane_tap_mean [dict get $sinks $tap] $corners]
          if {abs($aim - $mean) < [lindex $best 0]} {
            set best [list [expr {abs($aim - $mean)}] $size $chain]
          }
          if {$mean > $aim} break
        }
        if {$mean > $aim} break
        incr chain
      }
      lane_balance_set $cell [lindex $best 1] [lindex $best 2] $tap
      if {$best ne $start} {
        set changed 1
      }
    }
    estimate_parasitics -placement
    set means [dict map {tap pins} $sinks {lane_tap_mean $pins $corners}]
    lane_balance_print "pass $pass" $means $aim
    if {!$changed} break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [dict map {tap pins} $sinks {lane_tap_mean $pins $corners}]
  lane_balance_print "placed" $means $aim
  foreach tap $taps {
    set cell [[[$block findNet $tap] getFirstOutput] getInst]
    incr added [lane_balance_chain $cell]
    puts [format "Tap balance: %s %s, %d delay buffers, %+.1f ps" $tap [[$cell getMaster] getName] \
      [lane_balance_chain $cell] [expr {[dict get $means $tap] - $aim}]]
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

# Print the taps' range against the aim
proc lane_balance_print {what means aim} {
  set values [dict values $means]
  puts [format "Tap balance: %s, taps from %.1f to %.1f ps, aim %.1f ps" $what \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $aim]
}
