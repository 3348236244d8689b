# Before the clock tree

# Estimate clock wires on the layer they are routed on
# The platform takes signal wire resistance for clock nets, about three times
# that of M5, which overstates the insertion delay and the tree's buffers.
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

# Build the lanes' trunk and the top's tap
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
