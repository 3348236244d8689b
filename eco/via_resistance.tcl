# Cut resistances for extraction

# Give the cut layers the platform's resistances before extraction
# The technology LEF gives the cuts none, so the flow's extraction left them
# out where sign-off counts them, and read the trunk's branch to lanes 0 and
# 2 11 ps earlier than sign-off did (run eco-top-15). The platform states
# each cut's resistance for its estimates in kOhm; the database keeps ohms,
# and a database written after this keeps them for the stages that follow.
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
