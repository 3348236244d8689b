# Lane pin placement

source [file join [file dirname [info script]] bands.tcl]

# Order ports as the interface lists them, bits ascending
proc lane_port_order {ports buses} {
  set keyed {}
  foreach port $ports {
    set name [$port getName]
    set bus $name
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    set rank [lsearch -exact $buses $bus]
    if {$rank < 0} {
      set rank [llength $buses]
    }
    lappend keyed [list $rank $bus $bit $name]
  }
  set sorted [lsort -integer -index 2 $keyed]
  set sorted [lsort -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Find the free M6 tracks along a side edge
proc lane_free_tracks {clearance} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free {}
  foreach y [lane_m6_tracks] {
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    if {[lane_in_band $y $y $clearance]} {
      continue
    }
    lappend free $y
  }
  return $free
}

# Place one side's ports, scan ports first at their segment centres
proc lane_place_side {names scan_names x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [[$block getDieArea] dy]
  set pin_size {0.32 0.032}
  set free [lane_free_tracks [expr {$dbu * 1}]]
  set segments [llength $scan_names]

  # Put scan port i at the centre of segment i, on the nearest free track
  set taken {}
  for {set index 0} {$index < $segments} {incr index} {
    set target [expr {($index + 0.5) * $height / $segments}]
    set best [lindex $free 0]
    foreach y $free {
      if {abs($y - $target) < abs($best - $target)} {
        set best $y
      }
    }
    place_pin -pin_name [lindex $scan_names $index] -layer M6 \
      -location [list $x [expr {double($best) / $dbu}]] -pin_size $pin_size \
      -force_to_die_boundary
    lappend taken $best
  }

  # Spread the other ports evenly over the tracks that are left
  set spacing [expr {8 * ([lindex $free 1] - [lindex $free 0])}]
  set left [lmap y $free {
    set near 0
    foreach used $taken {
      if {abs($y - $used) < $spacing} {
        set near 1
      }
    }
    if {$near} continue
    set y
  }]
  set others [lmap name $names {
    if {$name in $scan_names} continue
    set name
  }]
  set count [llength $others]
  set slots [llength $left]
  if {$count > $slots} {
    utl::error FLW 901 "[llength $others] pins do not fit on $slots free M6 tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    set y [lindex $left [expr {int(($index + 0.5) * $slots / $count)}]]
    place_pin -pin_name [lindex $others $index] -layer M6 \
      -location [list $x [expr {double($y) / $dbu}]] -pin_size $pin_size \
      -force_to_die_boundary
  }
  puts "Placed $count pins and $segments scan pins at x = $x"
}

proc lane_place_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]

  set input_buses {rst_n in_data in_valid cfg_threshold cfg_miss_limit cfg_hold
    mbist_enable mbist_read mbist_write mbist_address mbist_background
    mbist_select mbist_clear scan_en scan_in}
  set output_buses {out_data out_valid out_frame stat_locked stat_hypothesis
    stat_offset stat_rotation stat_loss_count stat_frequency mbist_fail scan_out}

  # Collect the ports by direction
  set inputs {}
  set outputs {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getName] eq "core_clk"} continue
    if {[$port getIoType] eq "INPUT"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set scan_inputs [lane_port_order [lmap port $inputs {
    if {![string match {scan_in\[*} [$port getName]]} continue
    set port
  }] scan_in]
  set scan_outputs [lane_port_order [lmap port $outputs {
    if {![string match {scan_out\[*} [$port getName]]} continue
    set port
  }] scan_out]

  # Inputs west, outputs east
  lane_place_side [lane_port_order $inputs $input_buses] $scan_inputs 0
  lane_place_side [lane_port_order $outputs $output_buses] $scan_outputs $width

  # Clock at the middle of the south edge, on the second M6 track
  # M6 runs east to west, so the placer would move a forced pin to a side
  # edge: place it where it stands instead. On the lowest track the router's
  # via to the pin reached 11 nm below the die.
  set centre [expr {round($width / 2 / 0.048) * 0.048}]
  set track [expr {double([lindex [lane_m6_tracks] 1]) / $dbu}]
  place_pin -pin_name core_clk -layer M6 -location [list $centre $track] \
    -pin_size {0.32 0.032}
}

lane_place_pins
