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

# Return the lane's own insertion delay at one corner from its view
# The view gives the early and late tree path, each against the slew at the
# clock pin; the first entries stand for the trunk's sharp edge.
proc top_lane_insertion {corner} {
  set view [dict get {slow SS fast FF} $corner]
  set text [read [open $::env(TOP_LANE_VIEWS)/cpr_lane_$view.lib]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[0-9.\]+)" $text -> value]} {
      utl::error FLW 924 "no $kind in the lane's $view view"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Return the mean of a list
proc top_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Put a balance buffer ahead of an instance's input and return it
proc top_balance_buffer {name first} {
  set block [ord::get_db_block]
  set input [$first findITerm A]
  set net [$input getNet]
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
  if {[$first getGroup] ne "NULL"} {
    [$first getGroup] addInst $cell
  }
  return $cell
}

# Take a balance buffer out again
proc top_balance_remove {cell first} {
  set block [ord::get_db_block]
  set input [$first findITerm A]
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  $first setDoNotTouch 0
  $input disconnect
  $input connect $in_net
  $first setDoNotTouch 1
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

# Delay each group's tap one buffer at a time until its registers meet the
# lanes' registers in the mean
# A group that a buffer turned over keeps the nearer of its last two
# settings. Where the south group, which hangs from the port, is late, the
# trunk is delayed instead, and with it every other group. Each gap is the
# mean of the corners' gaps, because buffer chains and wire-heavy trees
# shrink by different shares from SS to FF (the south group, on a chain of
# 15 buffers, was 4 ps early at SS and 25 ps early at FF in run top-28).
# Each group aims that far ahead of the lanes, since routed top registers
# came about 8 ps later against the lanes than the placed estimate.
proc top_balance_tap {corners} {
  set block [ord::get_db_block]
  set lane_pins [get_pins {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk}]
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set name [get_full_name $cell]
    if {[string match u_lane?/* $name] || [string match u_ring_node.* $name]} continue
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set group [top_sink_group [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $::top_clock_lanes]
    if {[dict exists $::top_clock_groups $group]} {
      dict lappend registers $group $pin
    }
  }
  if {[dict exists $::top_clock_groups exit]} {
    dict set registers exit [get_pins scan_lockup_*_out/CLK]
  }
  set done {}
  set last_gap {}
  set last_cell {}
  for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set gaps {}
    foreach corner $corners {
      set insertion [top_lane_insertion $corner]
      set lanes [top_mean [lmap pin $lane_pins {expr {[top_clock_arrival $pin $corner] + $insertion}}]]
      set corner_gaps {}
      foreach {group pins} $registers {
        set edge [expr {$group eq "exit" ? "fall" : "rise"}]
        dict set corner_gaps $group [expr {$lanes - [top_mean_arrival $pins $corner core_clk $edge]}]
        dict lappend gaps $group [dict get $corner_gaps $group]
      }
      puts [format "Clock balance at %s: lane registers %.1f ps, gaps %s" $corner $lanes \
        [join [lmap {group gap} $corner_gaps {format "%s %.1f" $group $gap}] ", "]]
    }
    set gaps [dict map {group values} $gaps {expr {[top_mean $values] - $::env(TOP_BALANCE_AIM)}}]
    puts [format "Clock balance: mean gaps %s" [join [lmap {group gap} $gaps {format "%s %.1f" $group $gap}] ", "]]

    # Delay the trunk where a group that hangs from the port is late
    # Not where the group's own buffer turned it late, which is settled
    # below, or trunk and tap would take buffers in turn.
    set port_late 0
    foreach group {south exit} {
      if {[dict exists $gaps $group] && [dict get $gaps $group] < -$::env(TOP_BALANCE_WINDOW)
          && $group ni $done && ![dict exists $last_cell $group]} {
        set port_late 1
      }
    }
    if {$port_late} {
      top_balance_buffer "clock_balance_trunk$round" [$block findInst clock_trunk_spine0]
      detailed_placement
      continue
    }

    # Delay the lanes where a group that hangs from a branch is late
    # The east strip's outer thirds hang from longer chains than the lanes'
    # leaves (33 ps late in trial top-14), so both lane leaves take balance
    # buffers alike, and the groups that then turn early are delayed below.
    # A group with balance buffers of its own that turned late is settled
    # below instead.
    set latest 0.0
    foreach {group gap} $gaps {
      if {$group ni {south exit} && $group ni $done && ![dict exists $last_cell $group] && $gap < $latest} {
        set latest $gap
      }
    }
    if {$latest < -$::env(TOP_BALANCE_WINDOW)} {
      set count [expr {max(1, int(-$latest / (2.0 * $::env(TOP_BALANCE_STEP))))}]
      for {set index 0} {$index < $count} {incr index} {
        foreach side {west east} {
          top_balance_buffer "clock_balance_lanes${round}_${side}$index" [$block findInst clock_trunk_${side}1]
        }
      }
      puts [format "Clock balance: a group is %.1f ps late, so both lane leaves take %d buffers" [expr {-$latest}] $count]
      # Every group is weighed again against the later lanes
      set done {}
      detailed_placement
      continue
    }

    # Delay each early group, or settle one that turned over
    set changed 0
    foreach {group gap} $gaps {
      if {$group in $done} continue
      set tap [$block findInst clock_top_tap_$group]
      if {[dict exists $last_gap $group] && $gap * [dict get $last_gap $group] < 0} {
        if {abs($gap) > abs([dict get $last_gap $group])} {
          top_balance_remove [dict get $last_cell $group] $tap
          set changed 1
        }
        lappend done $group
        continue
      }
      if {$gap <= $::env(TOP_BALANCE_WINDOW)} {
        if {$gap < -$::env(TOP_BALANCE_WINDOW)} {
          puts [format "Clock balance: the %s group is %.1f ps late and hangs from the trunk" $group [expr {-$gap}]]
        }
        lappend done $group
        continue
      }
      # Far from the lanes, insert half the buffers that the gap asks for
      set count [expr {max(1, int($gap / (2.0 * $::env(TOP_BALANCE_STEP))))}]
      dict set last_gap $group $gap
      for {set index 0} {$index < $count} {incr index} {
        dict set last_cell $group [top_balance_buffer "clock_balance_${group}${round}_$index" $tap]
      }
      set changed 1
    }
    if {!$changed} {
      return
    }
    detailed_placement
  }
  puts "Clock balance: stopped after $::env(TOP_BALANCE_ROUNDS) rounds"
}

# Return the mean arrival of a clock at the clock pins of a set of registers
# Registers on another clock, such as the TAP's, are passed by. Latches that
# open on the falling edge count from that edge, less half the period.
proc top_mean_arrival {pins corner {clock core_clk} {edge rise}} {
  set total 0.0
  set count 0
  set head "($clock ^) r "
  set offset 0.0
  if {$edge eq "fall"} {
    set head "($clock v) r ---:--- f "
    set offset [expr {[get_property [get_clocks $clock] period] / 2.0}]
  }
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set total [expr {$total + ($early + $late) / 2.0 - $offset}]
    incr count
  }
  if {$count == 0} {
    set sample ""
    if {[llength $pins]} {
      with_output_to_variable sample {report_arrival -scene $corner -digits 6 [lindex $pins 0]}
    }
    utl::error FLW 926 "no $clock arrival at any of [llength $pins] registers: $sample"
  }
  expr {$total / $count}
}

# Balance the ring node's tree in scan mode against the core registers
# In scan mode the ring node takes core_clk through its clock mux. Left as a
# sink of the top's tree, the mux input arrives with the registers and the
# ring tree comes on top of that, about 150 ps late at SS, which broke hold
# at the ring ports in shift and capture. The mux input moves to the tap's
# own net, ahead of the top's tree, and moves one balance buffer up the
# tap's feed, or gets one buffer of its own, at a time until the ring
# registers meet the core registers in the mean of the corners.
proc top_balance_ring {corners} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ring_port_net [$block findNet $::env(TOP_RING_PORT_NET)]
  set select_net [[$block findBTerm scan_mode] getNet]
  set mux ""
  foreach pin [[$block findNet $::env(TOP_RING_CLOCK_NET)] getITerms] {
    if {[$pin isOutputSignal]} {
      set mux [$pin getInst]
    }
  }
  if {$mux eq ""} {
    utl::error FLW 925 "no driver of the ring clock net"
  }
  # Synthesis builds the mux from a complex gate that may take core_clk on
  # more than one input: every input on a net of the top's tree moves.
  set test_pins {}
  foreach pin [$mux getITerms] {
    if {![$pin isInputSignal]} continue
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $ring_port_net && $net ne $select_net && [$net getSigType] eq "CLOCK"} {
      lappend test_pins $pin
    }
  }
  if {![llength $test_pins]} {
    utl::error FLW 927 "no input of [$mux getName] is on the core clock tree"
  }
  set test_pin [lindex $test_pins 0]
  set tap_net [[[$block findInst clock_top_tap_south] findITerm Y] getNet]
  $mux setDoNotTouch 0
  foreach pin $test_pins {
    $pin disconnect
    $pin connect $tap_net
  }

  # Sort the registers into the ring node's and the others
  set ring_pins {}
  set core_pins {}
  set core_count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[string match u_ring_node.* [get_full_name $cell]]} {
      lappend ring_pins $pin
    } elseif {[incr core_count] % 8 == 0} {
      # Every eighth core register stands in for the mean, to keep the rounds short
      lappend core_pins $pin
    }
  }

  # Take the ring tree below the mux from ring_clk, which this mode times
  # In scan mode the ring registers see the arrival at the mux's test input,
  # the mux and that same tree.
  set ring_input ""
  foreach pin [$mux getITerms] {
    if {[$pin getNet] eq $ring_port_net} {
      set ring_input [get_pins [$mux getName]/[[$pin getMTerm] getName]]
    }
  }
  set test_input [get_pins [$mux getName]/[[$test_pin getMTerm] getName]]
  set last_gap 0.0
  set last_step {}
  for {set round 0} {$round < $::env(TOP_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set gaps {}
    foreach corner $corners {
      set tree [expr {[top_mean_arrival $ring_pins $corner ring_clk] - [top_mean_arrival [list $ring_input] $corner ring_clk]}]
      set ring [expr {[top_mean_arrival [list $test_input] $corner] + $tree}]
      set core [top_mean_arrival $core_pins $corner]
      lappend gaps [expr {$core - $ring}]
      puts [format "Ring balance at %s: core registers %.1f ps, ring registers in scan mode %.1f ps, gap %.1f ps" \
        $corner $core $ring [lindex $gaps end]]
    }
    set gap [top_mean $gaps]

    # Keep the nearer of the last two settings where a step turned the ring over
    if {[llength $last_step] && $gap * $last_gap < 0} {
      if {abs($gap) > abs($last_gap)} {
        lassign $last_step kind object
        if {$kind eq "buffer"} {
          set in_net [[$object findITerm A] getNet]
          set out_net [[$object findITerm Y] getNet]
          foreach pin $test_pins {
            $pin disconnect
            $pin connect $in_net
          }
          $object setDoNotTouch 0
          odb::dbInst_destroy $object
          odb::dbNet_destroy $out_net
        } else {
          foreach pin $test_pins {
            $pin disconnect
            $pin connect $object
          }
        }
        puts "Ring balance: the last step is taken back"
      }
      break
    }
    if {abs($gap) <= $::env(TOP_BALANCE_WINDOW)} break
    set last_gap $gap
    set net [$test_pin getNet]

    # Move a late ring one balance buffer up the south tap's feed
    # The south group's own balance buffers come ahead of the tap, so the
    # ring, which hangs from that tap, is late whenever they are.
    if {$gap < 0} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || !([string match clock_balance_south* [$driver getName]] || [$driver getName] eq "clock_top_tap_south")} {
        puts [format "Ring balance: the ring is %.1f ps late at the head of the south feed" [expr {-$gap}]]
        break
      }
      set upstream [[$driver findITerm A] getNet]
      foreach pin $test_pins {
        $pin disconnect
        $pin connect $upstream
      }
      set last_step [list move $net]
      continue
    }

    # Put a buffer ahead of the mux's test input
    set name "clock_ring_balance$round"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_BALANCE_CELL)] $name]
    set out [odb::dbNet_create $block "${name}_out"]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    foreach pin $test_pins {
      $pin disconnect
      $pin connect $out
    }
    set box [$mux getBBox]
    $cell setLocation [$box xMin] [expr {[$box yMin] + 270 * ($round + 1)}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    set last_step [list buffer $cell]
    detailed_placement
  }
}
