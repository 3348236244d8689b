# Flat timing of one mode and corner

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set lanes $::env(FLAT_LANES)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
file mkdir $out
file delete -force $out/result.txt
set problems {}
puts "flat timing: mode $mode, corner $corner"

# Read the corner's libraries
foreach library $::env(FLAT_LIBERTY) {
  if {![file readable $library]} {
    error "no Liberty file $library"
  }
  read_liberty $library
}

# Link the top over the four lanes
foreach netlist [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    error "no netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design cpr_top]} {
  error "cpr_top did not link"
}

# Check that each lane is a linked copy of the partition
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {![llength $instance] || [get_property $instance ref_name] ne "cpr_lane"} {
    error "no cpr_lane instance $lane"
  }
}

# Check that no wired cell lacks a timing view
# Taps and fillers have no Liberty and no pins, and the link leaves them as
# empty boxes. Any other cell without a view would silently cut its paths.
set unbound {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    dict incr unbound [get_property $instance ref_name]
  }
}
set black_boxes [tcl::mathop::+ 0 {*}[dict values $unbound]]
dict for {name count} $unbound {
  lappend problems "$count wired instances of $name have no Liberty view"
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances, $black_boxes wired without a view"

# Read the parasitics, the top's and one copy of the lane's for each instance
if {$development} {
  set parasitics none
  puts "flat timing: development run, no parasitics and ideal clocks"
} else {
  set parasitics spef
  foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)] {
    if {$spef eq "" || ![file readable $spef]} {
      error "no parasitics file '$spef' at $corner"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# Record every object query that the constraints make
# The queries are counted so that a name that matches nothing, or one that
# stands for a whole lane, is caught even where the constraints pass -quiet.
set queries {}
set query_commands {get_ports get_pins get_cells get_nets get_lib_cells}
foreach command $query_commands {
  rename ::$command ::flat_query_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::flat_query_COMMAND {*}$args]]
    lappend ::queries [list COMMAND $args $found]
    return $found
  }]
}

# Constrain the mode
# The port budgets count from the mean clock arrival only once a tree is
# built, so the flag is raised before the constraints are read.
set ::clock_tree_built [expr {!$development}]
read_sdc $::env(FLAT_SDC)
foreach command $query_commands {
  rename ::$command {}
  rename ::flat_query_$command ::$command
}
if {!$development} {
  set_propagated_clock [all_clocks]
}

# Check the names in the constraints against the flat design
set unmatched 0
set hierarchical 0
set names [open $out/sdc_names.txt w]
foreach query $queries {
  lassign $query command arguments found
  set by_relation [expr {"-of_objects" in $arguments}]
  if {![llength $found] && !$by_relation} {
    incr unmatched
    puts $names "matches nothing: $command $arguments"
    lappend problems "the constraints name nothing with $command $arguments"
  }
  foreach object $found {
    if {$command ni {get_cells get_pins}} continue
    if {[get_property $object is_hierarchical]} {
      incr hierarchical
      puts $names "hierarchical: $command [get_full_name $object]"
    }
  }
}
close $names
if {$hierarchical} {
  lappend problems "the constraints name $hierarchical hierarchical instances or pins, which are no leaf objects in flat timing (sdc_names.txt)"
}

# Check the annotation of every loaded driver
# A driver that reaches no other pin, such as an unstitched scan port, has no
# wire to extract. A name that cannot be found again counts against the run.
if {$development} {
  set unannotated not_checked
} else {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set report [open $out/annotation.txt w]
  puts $report $text
  close $report
  set unannotated 0
  set sections 0
  set partial 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partial_word]} {
      incr sections
      set partial [expr {$partial_word ne ""}]
      continue
    }
    if {$name eq ""} continue
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins -quiet $name]
    }
    if {!$partial && [llength $driver] == 1 &&
        ![llength [get_fanout -from [get_nets -quiet -of_objects $driver] -flat -pin_levels 1]]} continue
    incr unannotated
  }
  if {$sections != 2} {
    set unannotated unparsed
    lappend problems "the annotation report could not be read"
  } elseif {$unannotated} {
    lappend problems "$unannotated loaded drivers lack parasitics, in full or in part (annotation.txt)"
  }
}

# Check the constraints for gaps
with_output_to_variable text {check_setup -verbose}
set report [open $out/check_setup.txt w]
puts $report $text
close $report
set gaps [llength [regexp -all -inline -line {^Warning.*$} $text]]
if {[string trim $text] ne ""} {
  lappend problems "check_setup reports gaps in the constraints (check_setup.txt)"
  if {!$gaps} {
    set gaps unparsed
  }
}
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
if {[string trim $text] ne ""} {
  if {![regexp {(\d+) unconstrained endpoints} $text -> unconstrained]} {
    set unconstrained unparsed
  }
  lappend problems "unconstrained endpoints: $unconstrained"
}

# Time setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_failing [sta::endpoint_violation_count min]
puts [format "flat timing: %s %s setup WNS %.1f ps (%d ends), hold WNS %.1f ps (%d ends)" \
  $mode $corner $setup_wns $setup_failing $hold_wns $hold_failing]
if {$setup_wns < 0} {
  lappend problems "setup misses at $setup_failing endpoints"
}
if {$hold_wns < 0} {
  lappend problems "hold misses at $hold_failing endpoints"
}

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/hold.txt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $out/setup_misses.txt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 1 > $out/hold_misses.txt

# Measure the clock levels where asked
if {[info exists ::env(FLAT_CLOCK_TABLE)] && $::env(FLAT_CLOCK_TABLE) ne ""} {
  source [file join [file dirname [info script]] clock_levels.tcl]
}

# Write the result last, so that a session that stops leaves none
if {$development} {
  lappend problems "development run without parasitics and with ideal clocks, never a pass"
}
set result [open $out/result.txt.part w]
puts $result "corner $corner"
puts $result "mode $mode"
puts $result "parasitics $parasitics"
puts $result [format "setup_wns_ps %.1f" $setup_wns]
puts $result [format "setup_tns_ps %.1f" $setup_tns]
puts $result "setup_failing_endpoints $setup_failing"
puts $result [format "hold_wns_ps %.1f" $hold_wns]
puts $result [format "hold_tns_ps %.1f" $hold_tns]
puts $result "hold_failing_endpoints $hold_failing"
puts $result "unannotated_drivers $unannotated"
puts $result "unconstrained_endpoints $unconstrained"
puts $result "setup_check_warnings $gaps"
puts $result "sdc_unmatched_names $unmatched"
puts $result "sdc_hierarchical_objects $hierarchical"
puts $result "unbound_instances $black_boxes"
foreach problem $problems {
  puts $result "problem $problem"
}
close $result
file rename -force $out/result.txt.part $out/result.txt
puts "flat timing: [llength $problems] problems, written to $out/result.txt"
