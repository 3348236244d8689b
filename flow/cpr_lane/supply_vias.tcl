# Supply vias on the frame macros' M4 pins

# Swap each M4 to M5 supply via on a macro pin for one with a 72 nm landing
# The macros' M4 supply pins are 96 nm tall, and the generated vias' M4 part
# is too. The deck allows no horizontal M4 at an even multiple of 24 nm
# (M4.W.3), and inside the lane, whose macros are drawn only as pins, each
# such via stood alone in the top's GDS. A wider landing would reach into
# the macro's M4 obstruction and break the router's rectangle rule, so the
# landing is 72 nm with one cut, inside the pin.
proc lane_swap_supply_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round(0.024 * $dbu)}]
  set half_width [expr {round(0.108 * $dbu)}]
  set half_landing [expr {round(0.036 * $dbu)}]
  set half_cut [expr {round(0.012 * $dbu)}]
  set via [odb::dbVia_create $block lane_via4_5_216_72]
  odb::dbBox_create $via [$tech findLayer M4] -$half_width -$half_landing $half_width $half_landing
  odb::dbBox_create $via [$tech findLayer V4] -$half_width -$half_cut $half_width $half_cut
  odb::dbBox_create $via [$tech findLayer M5] -$half_width -$half_landing $half_width $half_landing
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
      set swaps {}
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set old [$shape getBlockVia]
        if {$old eq "NULL" || ![string match via4_5* [$old getName]]} continue
        lassign [$shape getViaXY] x y
        foreach box [$old getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
          set height [expr {[$box yMax] - [$box yMin]}]
          if {$height % $step != 0 || ($height / $step) % 2 != 0} continue
          lappend swaps [list $shape [expr {$x + ([$box xMin] + [$box xMax]) / 2}] \
            [expr {$y + ([$box yMin] + [$box yMax]) / 2}] [$shape getWireShapeType]]
        }
      }
      foreach swap $swaps {
        lassign $swap shape x y type
        odb::dbSBox_destroy $shape
        odb::dbSBox_create $wire $via $x $y $type
        incr count
      }
    }
  }
  puts "Supply vias: $count M4 to M5 vias on macro pins swapped for 72 nm landings"
}

lane_swap_supply_vias
