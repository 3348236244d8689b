# Before the clock tree

# Apply the layout tool's effort settings
if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Estimate clock wires on the layer they are routed on
# The platform takes signal wire resistance for clock nets, about three times
# that of M5, which overstates the insertion delay and the tree's buffers.
set_wire_rc -clock -layer $::env(LANE_CLOCK_WIRE_LAYER)
