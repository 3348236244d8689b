# Before global routing of the lane ECO

# The released lane's settings
source [file join [file dirname [info script]] ../../flow/cpr_lane/global_route_pre.tcl]

# Hold the start cells through the repair's legalization
source [file join [file dirname [info script]] hold_placement.tcl]

# Apply the ECO's own settings in this session too
if {[info exists ::env(ECO_OPTIONS)]} {
  source $::env(ECO_OPTIONS)
}
