# Top scan chain stitching by location

source [file join $::env(TOP_FLOW_DIR) .. cpr_lane scan_stitch.tcl]

# Make a lockup latch at a point, clocked from a clock net
proc top_lockup_latch {block name clock_net x y} {
  set master [[ord::get_db] findMaster $::env(TOP_LOCKUP_CELL)]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Put a latch between a net and a pin, and return the net it drives
proc top_latch_into {block name clock_net data_net x y} {
  set latch [top_lockup_latch $block $name $clock_net $x $y]
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Return the centre of a lane pin, moved out of the lane by a clearance
proc top_beside_pin {lane pin_name clearance} {
  set box [[$lane findITerm $pin_name] getBBox]
  set lane_box [$lane getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x - [$lane_box xMin] < [$lane_box xMax] - $x} {
    set x [expr {[$lane_box xMin] - $clearance}]
  } else {
    set x [expr {[$lane_box xMax] + $clearance}]
  }
  return [list $x $y]
}

# Hand a scan output port from its constant driver to the chain
# In the top the port's tie cell also holds the constant bits of the lane
# status registers, so the tie cell stays while it has other loads, and a
# buffer beside the port drives it from the chain.
proc top_drive_scan_output {block name net} {
  set port [$block findBTerm $name]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    set driver [lane_driver $tied]
    if {$driver ne "" && [llength [lane_inputs [$driver getInst]]] == 0
        && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
    } elseif {[$tied getName] eq $name} {
      # A net named after the port would be the port itself in the netlist
      $tied rename "[string map {[ _ ] ""} $name]_tie"
    }
  }
  lane_scan_out_buffer $block $port $net
}

# Return a point inside the core beside a port, in database units
proc top_inside_port {block name clearance} {
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $clearance), [$core xMax] - $clearance)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
  return [list $x $y]
}

# Stitch 32 chains through the top and the lanes
# Chain i runs from scan_in[i] through top segment i, a lockup latch beside
# the lane, segment i mod 8 of lane i / 8, and a second lockup latch beside
# scan_out[i]. A segment that passes from ring flops to core flops gets a
# latch there too, because the two trees are built apart.
proc top_stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane_chains $::env(TOP_LANE_CHAINS)
  set lanes 4
  set chains [expr {$lanes * $lane_chains}]
  set core_net [[$block findBTerm core_clk] getNet]
  set clearance [expr {round($::env(TOP_LOCKUP_CLEARANCE) * $dbu)}]

  # Collect the scan flops with their centres and clock nets
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$clock eq $core_net ? 1 : 0}]]
  }
  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 914 "only $total top scan flops for $chains chains"
  }

  # Keep each synchronizer's second stage right behind its first stage
  # The pair travels as one entry, so that no segment ends on a first stage
  # and the first stage drives no lockup latch.
  set by_name {}
  foreach flop $flops {
    dict set by_name [[lindex $flop 0] getName] $flop
  }
  set followers {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[string first first_stage $name] < 0} continue
    set partner ""
    foreach stage {q rst_n} {
      set candidate [string map [list first_stage $stage] $name]
      if {[dict exists $by_name $candidate]} {
        set partner [lindex [dict get $by_name $candidate] 0]
        break
      }
    }
    if {$partner eq ""} {
      utl::error FLW 915 "no second stage among the scan flops for $name"
    }
    dict set followers $name $partner
  }
  set seconds [lmap partner [dict values $followers] {$partner getName}]
  set flops [lmap flop $flops {
    if {[[lindex $flop 0] getName] in $seconds} continue
    set flop
  }]

  # Cut the spine's height into equal shares of flops
  # The southern shares feed the south lanes (chains 16 to 31) and the
  # northern ones the north lanes (chains 0 to 15).
  # A pair counts twice, and each share ends where the count of flops
  # reaches its part of the total.
  # Where a pair would run one past a share's end, the next single flop
  # takes its place, so every share ends on its count (a pair across the
  # cut had left top segments of 120 to 123 flops in trial top-26).
  set rest [lsort -integer -index 2 $flops]
  set flops {}
  set bounds [list 0]
  set count 0
  set share 1
  set index 0
  while {[llength $rest]} {
    set target [expr {round(double($share) * $total / $chains)}]
    set pick 0
    if {$share < $chains && [dict exists $followers [[lindex $rest 0 0] getName]] && $count + 2 > $target} {
      for {set next 1} {$next < [llength $rest]} {incr next} {
        if {![dict exists $followers [[lindex $rest $next 0] getName]]} {
          set pick $next
          break
        }
      }
    }
    set flop [lindex $rest $pick]
    set rest [lreplace $rest $pick $pick]
    lappend flops $flop
    incr index
    incr count [expr {[dict exists $followers [[lindex $flop 0] getName]] ? 2 : 1}]
    if {$share < $chains && $count >= $target} {
      lappend bounds $index
      incr share
    }
  }
  lappend bounds [llength $flops]
  set half [expr {$chains / 2}]
  set column [expr {round(3.0 * $dbu)}]
  set lengths {}
  set latches 0
  for {set share 0} {$share < $chains} {incr share} {
    set chain [expr {$share < $half ? $share + $half : $share - $half}]
    set lane [$block findInst "u_lane[expr {$chain / $lane_chains}]"]
    set lane_chain [expr {$chain % $lane_chains}]
    set first [lindex $bounds $share]
    set last [expr {[lindex $bounds [expr {$share + 1}]] - 1}]
    set segment [lrange $flops $first $last]

    # Order the ring flops first, then the core flops, each in narrow columns
    set keyed [lmap flop $segment {
      lassign $flop inst x y core
      set slot [expr {$x / $column}]
      set rise [expr {$slot % 2 == 0 ? $y : -$y}]
      list $core $slot $rise $inst
    }]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    # Chain scan_in through the flops, with a latch where the clock changes
    set net [lane_port_net $block "scan_in\[$chain\]"]
    set length 0
    set clock ""
    set previous ""
    foreach entry $keyed {
      set inst [lindex $entry 3]
      set inst_clock [[$inst findITerm CLK] getNet]
      if {$clock ne "" && $inst_clock ne $clock} {
        set box [$previous getBBox]
        set net [top_latch_into $block "scan_lockup_${chain}_clock" $clock $net [$box xMax] [$box yMin]]
        incr latches
      }
      set stages [list $inst]
      if {[dict exists $followers [$inst getName]]} {
        lappend stages [dict get $followers [$inst getName]]
      }
      foreach stage $stages {
        set pin [$stage findITerm SI]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $net
        set net [lane_output_net $block $stage]
        incr length
      }
      set clock $inst_clock
      set previous [lindex $stages end]
    }

    # Cross into the lane through a latch beside its scan input
    set pin_name "scan_in\[$lane_chain\]"
    lassign [top_beside_pin $lane $pin_name $clearance] x y
    set net [top_latch_into $block "scan_lockup_${chain}_in" $clock $net $x $y]
    set lane_pin [$lane findITerm $pin_name]
    if {[$lane_pin getNet] ne "NULL"} {
      $lane_pin disconnect
    }
    $lane_pin connect $net

    # Leave through a latch beside the chain's scan_out port
    # The latch opens on the falling edge, so beside the lane's pin it would
    # leave half the shift period for the wire to the south edge, where the
    # port's budget takes 45% of it.
    set pin_name "scan_out\[$lane_chain\]"
    set lane_pin [$lane findITerm $pin_name]
    set net [$lane_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_lane_${chain}_out"]
      $lane_pin connect $net
    }
    lassign [top_inside_port $block "scan_out\[$chain\]" $clearance] x y
    set net [top_latch_into $block "scan_lockup_${chain}_out" $core_net $net $x $y]
    top_drive_scan_output $block "scan_out\[$chain\]" $net
    incr latches 2
    lappend lengths $length
  }

  # Remove tie cells that no longer drive anything
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  puts "Stitched $chains top segments of [lsort -integer -unique $lengths] flops with $latches lockup latches"
}

top_stitch_chains
