# Lane floorplan additions

source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] constant_flops.tcl]

# Block M6 over the reserved bands for the top's crossing wires
proc lane_block_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M6]
  foreach band [lane_bands] {
    lassign $band low high
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  }
  puts "Blocked M6 in [llength [lane_bands]] bands"
}

lane_block_bands
lane_remove_constant_flops
lane_swap_scan_flops scan_en
