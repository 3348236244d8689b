# Clock tree survey of one routed level at one corner

# Read the level, its libraries and its parasitics
# A flat survey reads the top over the lanes' netlists, with no layout, so
# it gives no places or wire lengths.
set flat [info exists ::env(REPORT_NETLISTS)]
if {$flat} {
  foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
  }
  foreach netlist $::env(REPORT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(REPORT_TOP)
  read_spef $::env(REPORT_SPEF)
  foreach {path spef} $::env(REPORT_BLOCK_SPEFS) {
    read_spef -path $path $spef
  }
} else {
  read_db $::env(REPORT_DB)
  foreach library $::env(REPORT_LIBERTY) {
    read_liberty $library
  }
  # A placed level has no parasitics yet, so its wires are estimated
  if {$::env(REPORT_SPEF) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(REPORT_CLOCK_LAYER)
    estimate_parasitics -placement
  } else {
    read_spef $::env(REPORT_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {!$flat} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDefUnits])}]
}

# Return the routed length of a net in um
proc net_length {name} {
  if {$::flat} {
    return 0.0
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / $::micron}
}

# Return the early or late arrival at a pin, rising, or falling less the
# time of the falling edge
proc pin_arrival {pin kind {edge rise}} {
  set arrival [get_property $pin arrival_${kind}_$edge]
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - $::fall_edge}]
  }
  return $arrival
}

# Latches open on the falling edge, and are timed from it
set ::fall_edge [sta::time_sta_ui [lindex [[get_clocks $::env(REPORT_CLOCK)] waveform] 1]]

# Mark the registers on port paths
# Reset and scan ports reach every register and are left out.
set port_cells {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst|scan|test|jtag)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^(scan|jtag)} [get_full_name $port]]} {
    lappend outputs $port
  }
}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}

# Walk the tree from the clock port, one row for each cell on it
set out [open $::env(REPORT_OUT) w]
puts $out "id\tparent\tlevel\tkind\tinstance\tcell\tx\ty\tearly\tlate\tslew\tfanout\tnet_um\tout_early\tout_late\tport"
set count 0
set queue {}
set port_net [get_nets -of_objects [get_ports $::env(REPORT_CLOCK)]]
foreach pin [get_pins -of_objects $port_net -filter "direction==input"] {
  lappend queue [list $pin 0 1 [get_full_name $port_net]]
}
puts $out [format "0\t-1\t0\tport\t%s\t-\t0\t0\t0\t0\t0\t%d\t%.2f\t0\t0\t0" $::env(REPORT_CLOCK) \
  [llength $queue] [net_length [get_full_name $port_net]]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item pin parent level
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  # Follow a block's clock pin to the loads of its own clock net
  if {[get_property $cell is_hierarchical]} {
    set inner [get_nets -quiet $name/[get_property $pin name]]
    foreach load [get_pins -of_objects $inner -filter "direction==input"] {
      lappend queue [list $load $parent $level]
    }
    continue
  }
  set x 0.0
  set y 0.0
  if {!$flat} {
    set inst [$block findInst $name]
    set x [expr {[lindex [$inst getLocation] 0] / $micron}]
    set y [expr {[lindex [$inst getLocation] 1] / $micron}]
  }
  incr count
  set id $count
  set kind sink
  if {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set kind inverter
  } elseif {[regexp {^ICG} $master]} {
    set kind gate
  } elseif {[regexp {^DLL|^DHL} $master]} {
    set kind latch
  } elseif {[regexp {^(fake|cpr_lane)} $master]} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    set kind register
  }
  set edge [expr {$kind eq "latch" ? "fall" : "rise"}]
  set early [pin_arrival $pin min $edge]
  set late [pin_arrival $pin max $edge]
  set slew [get_property $pin slew_max_$edge]
  set fanout 0
  set length 0.0
  set out_early 0
  set out_late 0
  if {$kind in {buffer inverter gate}} {
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set net [get_nets -of_objects $output]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set fanout [llength $loads]
      set length [net_length [get_full_name $net]]
      set out_early [pin_arrival $output min]
      set out_late [pin_arrival $output max]
      foreach load $loads {
        lappend queue [list $load $id [expr {$level + 1}]]
      }
    }
  }
  puts $out [format "%d\t%d\t%d\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%.2f\t%d" \
    $id $parent $level $kind $name $master $x $y $early $late $slew $fanout $length $out_early $out_late [dict exists $port_cells $name]]
}
close $out
puts "clock report: $count cells on the $::env(REPORT_CLOCK) tree written to $::env(REPORT_OUT)"
