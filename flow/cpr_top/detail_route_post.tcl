# After detailed routing

# Route again from the first call's wires
# The first call stops with about a hundred markers at the deskew pins and
# in the east strip, where it finds nothing more to move. A further call
# goes on from its wires and cleared them in a trial.
for {set call 1} {$call < $::env(TOP_ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
