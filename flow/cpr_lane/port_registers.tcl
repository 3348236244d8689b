# Port registers beside their pins

# Return the centre of the port that a net reaches through repeaters
proc lane_port_centre {net direction} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {$direction eq "input" && [$pin isOutputSignal] && [lane_is_repeater $inst]} {
        set next [[lindex [lane_pins $inst input] 0] getNet]
      } elseif {$direction eq "output" && [$pin isInputSignal] && [lane_is_repeater $inst]} {
        set next [[lindex [lane_pins $inst output] 0] getNet]
      }
    }
    set net $next
  }
  return {}
}

# Move each fenced port register to the height of its pin, inside its strip
# Global placement spreads a strip's registers towards their loads; the pins
# are the ends that the budget binds, so the registers go back beside them
# and legalisation takes it from there.
proc lane_place_port_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach {name pin direction} {west_ports D input east_ports QN output} {
    set group [$block findGroup $name]
    set region [$block findRegion $name]
    if {$group eq "NULL" || $region eq "NULL"} {
      utl::warn FLW 905 "no region $name to place port registers in"
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set centre [lane_port_centre [$term getNet] $direction]
      if {![llength $centre]} continue
      set master [$inst getMaster]
      set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
      set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "Moved $moved port registers beside their pins"
}
