# Frequency loop ECO on the routed lane

# Read the routed lane with the slow corner alone
read_db $::env(LOOP_LANE_FROM)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LANE_SDC_PATH)
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "loop ECO: before, setup %.1f ps at SS" $setup_before]

set block [ord::get_db_block]
set step_name "u_carrier.u_freq_estimator.filter_step"

proc loop_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "loop ECO: no instance $name"
  }
  return $inst
}

proc loop_is_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}
}

# Count a net's loads, its driver aside
proc loop_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Open the edit session before the netlist changes
follow_edits

# Take the flops of step bits 12 and 13 out
# The step is 12 bits wide, so bits 12 and 13 of the old register become
# copies of bit 11's sign. Their loads move to bit 11, and the scan chains
# close over the removed flops.
set kept_net [[[loop_find_inst $block "${step_name}\[11\]\$_DFFE_PP_"] findITerm QN] getNet]
set touched [list [$kept_net getName]]
set emptied {}
set bypassed {}
set removed {}
foreach bit {12 13} {
  set flop [loop_find_inst $block "${step_name}\[${bit}\]\$_DFFE_PP_"]
  set output_net [[$flop findITerm QN] getNet]
  set scan_net [[$flop findITerm SI] getNet]
  lappend bypassed [$output_net getName] [$scan_net getName]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {![loop_is_signal $net]} {
      continue
    }
    lappend touched [$net getName]
    if {[$iterm isInputSignal]} {
      lappend emptied [$net getName]
    }
  }
  lappend removed [$flop getName]
  odb::dbInst_destroy $flop
}

# Remove the cells that now drive nothing
while {[llength $emptied] > 0} {
  set name [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $bypassed || [loop_load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set dead 1
    foreach output [$driver getITerms] {
      set output_net [$output getNet]
      if {[$output isOutputSignal] && $output_net ne "NULL" && [loop_load_count $output_net] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {[loop_is_signal $input_net]} {
        lappend touched [$input_net getName]
        if {[$input isInputSignal]} {
          lappend emptied [$input_net getName]
        }
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Move the removed flops' loads: scan inputs to the chain, the rest to bit 11
foreach {output_name scan_name} $bypassed {
  set output_net [$block findNet $output_name]
  set scan_net [$block findNet $scan_name]
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm connect $scan_net
    } else {
      $iterm connect $kept_net
    }
  }
  odb::dbNet_destroy $output_net
}
puts "loop ECO: removed [llength $removed] cells: [join [lsort $removed] { }]"

# Route the nets whose pins changed, afresh
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "loop ECO: [llength $rerouted] nets to route: [join $rerouted { }]"
set result [follow_edits -detailed -extract_args $rules]
puts "loop ECO: routed, $result"

# Fill the freed sites and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
set markers [finish_route]
extract_parasitics -for_timing {*}$rules
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "loop ECO: after, setup %.1f ps at SS, %d router markers" $setup_after $markers]

write_db $::env(RESULTS_DIR)/5_route.odb
set report [open $::env(REPORTS_DIR)/5_2_eco_markers.txt w]
puts $report "markers $markers"
close $report
