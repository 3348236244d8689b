# Cut resistances for extraction

# Give the cut layers the platform's resistances before extraction
# The technology LEF gives the cuts none, and OpenRCX leaves them out
# without them. The platform states each cut's resistance for its estimates
# in kOhm, and the database keeps ohms. Only the session that extracts for
# the top's routed steps sets them; no database is written from it.
set via_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $via_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via_layer via_kohm]} {
    set layer [[ord::get_db_tech] findLayer $via_layer]
    if {$layer eq "NULL"} {
      utl::error FLW 962 "setRC.tcl names cut layer $via_layer, which the technology lacks"
    }
    $layer setResistance [expr {$via_kohm * 1000.0}]
  }
}
close $via_rc
