# Placed layout as DEF, with its area and legality

read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(DEF_OUT)

# Sum the cells that are not taps, fillers or macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Check legality
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  set illegal 1
}

set summary [open $::env(SUMMARY_OUT) w]
set die [$block getDieArea]
puts $summary "outline [format %.3fx%.3f [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]"
puts $summary "cells $cells"
puts $summary "cell_area [format %.1f $cell_area]"
puts $summary "macro_area [format %.1f $macro_area]"
puts $summary "core_area [format %.1f $core_area]"
puts $summary "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $summary "illegal $illegal"
close $summary
