# Lane power grid

source [file join [file dirname [info script]] bands.tcl]

# Supply connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps, supply pins on M6
define_pdn_grid -name {lane} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {lane} -layer {M1} -width {0.018} -followpins
add_pdn_stripe -grid {lane} -layer {M2} -width {0.018} -followpins
# The M5 straps alone carry the current across the reserved bands, where the
# grid has no M6, so they are nearly twice as wide as the platform's and
# half again as dense.
add_pdn_stripe -grid {lane} -layer {M5} -width {0.216} -spacing {0.072} -pitch {3.6} -offset {0.300}

# Lay the M6 straps in the gaps between the reserved bands only
# Each gap gets its own set of strap pairs, so that no strap or supply pin
# lies inside a band.
proc lane_m6_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch 5.4
  set width 0.288
  set spacing 0.096
  set margin 0.5
  set pair [expr {2 * $width + $spacing}]
  set gap_low [$core yMin]
  foreach band [concat [lane_bands] [list [list [$core yMax] [$core yMax]]]] {
    lassign $band band_low band_high
    set low [expr {double($gap_low - [$core yMin]) / $dbu + $margin}]
    set high [expr {double($band_low - [$core yMin]) / $dbu - $margin}]
    set sets [expr {int(floor(($high - $low - $pair) / $pitch)) + 1}]
    if {$sets > 0} {
      add_pdn_stripe -grid {lane} -layer {M6} -width $width -spacing $spacing \
        -pitch $pitch -offset $low -number_of_straps [expr {2 * $sets}]
    }
    set gap_low $band_high
  }
}
lane_m6_straps

add_pdn_connect -grid {lane} -layers {M1 M2}
add_pdn_connect -grid {lane} -layers {M2 M5}
add_pdn_connect -grid {lane} -layers {M5 M6}

# Macro grids reach the macros' M4 supply pins from M5
define_pdn_grid -name {frame_macros} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid {frame_macros} -layers {M4 M5}
