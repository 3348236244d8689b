# Setup repair after detailed placement

# Repair setup only: hold waits for the clock tree, where the lane's real
# insertion delay sets it, so no hold buffers are spent on ideal clocks here.
proc lane_repair_setup {} {
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(LANE_TNS_END_PERCENT) -setup_margin $::env(LANE_SETUP_MARGIN)
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

lane_repair_setup
