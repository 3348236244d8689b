# Lane well taps

tapcell \
  -distance $::env(LANE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Count the rows that got no tap
proc lane_count_untapped {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
  set untapped 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set tapped 1
          break
        }
      }
    }
    if {!$tapped} {
      incr untapped
    }
  }
  puts "Rows without a tap: $untapped of [llength [$block getRows]]"
}

lane_count_untapped
