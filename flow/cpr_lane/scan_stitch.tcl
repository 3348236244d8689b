# Scan chain stitching by location

# Find the net on a port, making one if the port has none
proc lane_port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Find the net on a flop's QN, making one if nothing reads it
proc lane_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Return the output pin that drives a net, or an empty string
proc lane_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Return the signal inputs of an instance
proc lane_inputs {inst} {
  return [lmap pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set pin
  }]
}

# Drive a scan output port through a buffer placed beside it
proc lane_scan_out_buffer {block port net} {
  set name [string map {[ _ ] ""} [$port getName]]
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set out [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $port connect $out
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Hand a scan output port from its constant driver to the chain
# Follow the buffers back from the port to the tie cell, then feed the last
# buffer from the chain, so that the port keeps its port buffer.
proc lane_drive_scan_output {block name net} {
  set port [$block findBTerm $name]
  set current [lane_port_net $block $name]
  while {1} {
    set driver [lane_driver $current]
    if {$driver eq "" || [llength [lane_inputs [$driver getInst]]] == 0} {
      # Nothing but a tie cell stands between: a buffer beside the port
      # drives it from the chain, so that the port's wire and load stay off
      # the last flop, which may also drive a functional output.
      $port disconnect
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      lane_scan_out_buffer $block $port $net
      return
    }
    set input [lindex [lane_inputs [$driver getInst]] 0]
    set upstream [$input getNet]
    set upstream_driver [lane_driver $upstream]
    if {$upstream_driver eq "" || [llength [lane_inputs [$upstream_driver getInst]]] == 0} {
      $input disconnect
      $input connect $net
      if {$upstream_driver ne "" && [llength [$upstream getITerms]] == 1} {
        odb::dbInst_destroy [$upstream_driver getInst]
      }
      return
    }
    set current $upstream
  }
}

proc lane_stitch_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Collect the scan flops with their placed centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 904 "only $total scan flops for $chains chains"
  }

  # Cut the height into equal shares of flops, one segment each
  set flops [lsort -integer -index 2 $flops]
  set column [expr {round(3.0 * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set segment [lrange $flops $first $last]

    # Walk the segment west to east in narrow columns, up and down in turn
    set keyed [lmap flop $segment {
      lassign $flop inst x y
      set slot [expr {$x / $column}]
      set rise [expr {$slot % 2 == 0 ? $y : -$y}]
      list $slot $rise $inst
    }]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    # Chain scan_in through the flops to scan_out
    set net [lane_port_net $block "scan_in\[$chain\]"]
    foreach entry $keyed {
      set inst [lindex $entry 2]
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      set net [lane_output_net $block $inst]
    }
    lane_drive_scan_output $block "scan_out\[$chain\]" $net
    lappend lengths [llength $keyed]
  }
  puts "Stitched $chains scan chains of [join $lengths {, }] flops"
}
