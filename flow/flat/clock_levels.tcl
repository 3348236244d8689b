# Clock insertion at both levels

# Propagate every clock
# A development run times with ideal clocks, which have no insertion to
# measure, so the clocks are propagated here in any case.
set_propagated_clock [all_clocks]
set table [open $::env(FLAT_CLOCK_TABLE).part w]
puts $table "corner $corner"
puts $table "mode $mode"
puts $table "clocks [expr {$development ? {untreed} : {built}}]"

# Collect the insertion of each register clock pin
# Macros and clock gates are not sinks of the tree and are left out. The
# figure of a pin is the midpoint of its early and late arrival, less the
# time of its clock edge.
set levels [concat top $lanes]
set sinks {}
set unreached 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_name $clock]
  set waveform [$clock waveform]
  foreach edge {rise fall} edge_index {0 1} {
    set edge_time [sta::time_sta_ui [lindex $waveform $edge_index]]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set instance [$pin instance]
      if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] ||
          abs($late) > 1e9 || abs($early) > 1e9} {
        incr unreached
        continue
      }
      set level top
      foreach lane $lanes {
        if {[string match $lane/* [get_full_name $pin]]} {
          set level $lane
        }
      }
      dict lappend sinks [list $name $level] [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
}

# Write the minimum, maximum and mean of each level
proc level_figures {arrivals} {
  set early [lmap pair $arrivals {lindex $pair 0}]
  set late [lmap pair $arrivals {lindex $pair 1}]
  set middle [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]
  list [llength $arrivals] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
    [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle]
}

foreach name [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
  set all_lanes {}
  foreach level $levels {
    if {![dict exists $sinks [list $name $level]]} continue
    set arrivals [dict get $sinks [list $name $level]]
    puts $table [format "level %s %s %d %.1f %.1f %.1f %.1f %.1f" $name $level {*}[level_figures $arrivals]]
    if {$level ne "top"} {
      lappend all_lanes {*}$arrivals
    }
  }
  if {![llength $all_lanes]} continue
  lassign [level_figures $all_lanes] count early late lane_mean lane_low lane_high
  puts $table [format "level %s lanes %d %.1f %.1f %.1f %.1f %.1f" $name $count $early $late $lane_mean $lane_low $lane_high]

  # Compare the lanes with the top on a clock that both use
  if {![dict exists $sinks [list $name top]]} continue
  lassign [level_figures [dict get $sinks [list $name top]]] count early late top_mean top_low top_high
  set worst [expr {max($lane_high - $top_low, $top_high - $lane_low)}]
  puts $table [format "skew %s %.1f %.1f" $name [expr {$lane_mean - $top_mean}] $worst]
  puts [format "clock levels: %s at %s, lanes %.1f ps and top %.1f ps on average, worst pair %.1f ps apart" \
    $name $corner $lane_mean $top_mean $worst]
}
puts $table "unreached $unreached"
close $table
file rename -force $::env(FLAT_CLOCK_TABLE).part $::env(FLAT_CLOCK_TABLE)
