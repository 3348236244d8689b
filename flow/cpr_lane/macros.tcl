# Frame buffer macro banks

# Snap a coordinate in microns down to a grid
proc lane_snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc lane_place_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set channel $::env(LANE_MACRO_CHANNEL)
  set strip $::env(LANE_EAST_STRIP)

  # Find the frame macros, bank 0 first
  set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MACRO)} continue
    set inst
  }]
  set macros [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]
  }}} $macros]
  set count [llength $macros]
  if {$count != 6} {
    utl::error FLW 902 "expected six $::env(LANE_MACRO) macros, found $count"
  }
  set master [[lindex $macros 0] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]

  # Lay each bank west to east, a pin channel on the west of every macro
  # The pins sit on M4 at 48 nm steps from the macro's origin, so the origin
  # goes on the M4 grid and the pins on tracks.
  set rows [list \
    [lane_snap [expr {$core_bottom + 0.047}] 0.048] \
    [lane_snap [expr {$core_top - $macro_height}] 0.048]]
  foreach bank {0 1} {
    set y [lindex $rows $bank]
    for {set slot 0} {$slot < 3} {incr slot} {
      set inst [lindex $macros [expr {3 * $bank + $slot}]]
      set from_right [expr {3 - $slot}]
      set x [expr {$core_right - $strip - $from_right * $macro_width - (2 - $slot) * $channel}]
      set x [lane_snap $x 0.054]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
      $inst setPlacementStatus FIRM
      puts "Macro [$inst getName] at $x $y R0"
    }
  }

  # Keep general logic out of the pin channels, but let buffers in
  foreach bank {0 1} {
    set y [lindex $rows $bank]
    for {set slot 0} {$slot < 3} {incr slot} {
      set inst [lindex $macros [expr {3 * $bank + $slot}]]
      set box [$inst getBBox]
      set right [$box xMin]
      set left [expr {$right - round($channel * $dbu)}]
      set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
      $blockage setSoft
    }
  }
}

lane_place_macros

# Unit regions follow from the banks
source [file join [file dirname [info script]] regions.tcl]
lane_place_regions
