# Before global routing of the top ECO

# The released top's routing settings
source $::env(TOP_FLOW_DIR)/routing.tcl

# Hold the start cells through the repair's legalization
source [file join [file dirname [info script]] ../cpr_lane/hold_placement.tcl]

# Apply the ECO's own settings in this session too
if {[info exists ::env(ECO_OPTIONS)]} {
  source $::env(ECO_OPTIONS)
}
