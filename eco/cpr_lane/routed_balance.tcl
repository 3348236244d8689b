# Routed balance of the lane's leaves

# Read the routed lane at both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_2_route_routed.odb
set_dont_use $::env(DONT_USE_CELLS)

# Time the lane against its built tree, on extracted wires
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics {*}$rules
write_spef $::env(RESULTS_DIR)/5_2_balance.spef
read_spef $::env(RESULTS_DIR)/5_2_balance.spef
puts [format "ECO: before the balance, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
source [file join [file dirname [info script]] tap_balance.tcl]

# Return the masters of a cell's size at each threshold voltage
proc lane_flavors {master} {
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

# Give each cell of a list the threshold voltage that brings its sinks
# nearest the aim at both corners, and return how many changed
proc lane_flavor_pass {cells corners aim} {
  set changed 0
  dict for {inst pins} $cells {
    set current [[$inst getMaster] getName]
    set best [list [lane_tap_miss [lane_tap_means $pins $corners] $aim] $current]
    if {[lindex $best 0] <= $::env(LANE_BALANCE_WINDOW)} continue
    foreach master [lane_flavors $current] {
      if {$master eq $current} continue
      lane_balance_resize $inst $master
      set miss [lane_tap_miss [lane_tap_means $pins $corners] $aim]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $master]
      }
    }
    lane_balance_resize $inst [lindex $best 1]
    if {[lindex $best 1] ne $current} {
      incr changed
    }
  }
  return $changed
}

# Return whether a list of clock pins holds a port register's
proc lane_port_sinks {pins} {
  foreach pin $pins {
    if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}

# Bring the taps and then each leaf to the leaves' median by threshold
# voltage
# The leaves met within 2 ps of their median on global-route parasitics,
# and spread from 9 ps before it to 12 ps after it (SS) and 15 ps (FF) once
# routed (run eco-lane-14), which set the lane's clock skew. A cell of
# another threshold voltage keeps its footprint and pins, so the routing
# stands. Each cell keeps the voltage that leaves the smaller of the
# corners' gaps, and the timing repairs that follow take the new arrivals.
#
# The taps and leaves of the port registers keep their voltage: the port
# budgets count from the mean arrival, and setup and hold at a port share a
# window of about 9 ps, which moving those registers' clocks split unevenly
# (run eco-lane-17: setup +4.4 ps and hold +4.5 ps at the inputs). The scan
# enable and mode reach every register and are not counted.
if {$::env(LANE_ROUTED_BALANCE)} {
  set corners {slow fast}
  set ::port_registers {}
  set data_inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_(en|mode)$}]]
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set ::port_registers [get_full_name $cell] 1
  }
  set taps {}
  set leaves {}
  set all_leaves {}
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^clock_tree_\\d{$::env(LANE_TREE_LEVELS)}\$" $name]} {
      set pins [lane_tree_sinks [[[$inst findITerm Y] getNet] getName]]
      if {[lane_port_sinks $pins]} {
        incr kept
      } else {
        dict set taps $inst $pins
      }
    } elseif {[string match clock_leaf_* $name]} {
      set pins [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"]
      dict set all_leaves $inst $pins
      if {[lane_port_sinks $pins]} {
        incr kept
      } else {
        dict set leaves $inst $pins
      }
    }
  }
  puts "Leaf balance: $kept taps and leaves of port registers kept as they are"
  set means [dict map {inst pins} $all_leaves {lane_tap_means $pins $corners}]
  set aim [lane_median_aim $means]
  lane_balance_print "leaves routed" $means $aim
  set changed [lane_flavor_pass $taps $corners $aim]
  puts "Tap balance: $changed of [dict size $taps] taps changed their threshold voltage"
  foreach pass {1 2} {
    set changed [lane_flavor_pass $leaves $corners $aim]
    puts "Leaf balance: $changed of [dict size $leaves] leaf buffers changed their threshold voltage"
  }
  set means [dict map {inst pins} $all_leaves {lane_tap_means $pins $corners}]
  lane_balance_print "leaves balanced" $means $aim
} else {
  puts "Leaf balance: not asked for, the routed lane stands"
}
puts [format "ECO: after the balance, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $::env(RESULTS_DIR)/5_2_route_balanced.odb
