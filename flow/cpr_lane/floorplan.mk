# Lane floorplan settings

# Outline
export LANE_HEIGHT       = 136.0
export LANE_UTILIZATION  = 0.58
export LANE_MIN_WIDTH    = 150.0
# The outline froze with the RTL, and the top's floorplan is built and
# routed on it. Later synthesis may fill it up to 1% past the utilization
# before the width moves, since a lane 0.432 um wider moved the top's west
# deskew column against the routing grid and left 2,000 router markers at its
# pins (run top-35).
export LANE_WIDTH        = 220.752
export LANE_GROWTH       = 0.01
export LANE_CORE_MARGIN  = 1.08

# Reserved M6 bands for the top's crossing wires
export LANE_BANDS        = 4
export LANE_BAND_TRACKS  = 177

# Macro banks
export LANE_MACRO        = fakeram_256x64
export LANE_MACRO_CHANNEL = 10.0
export LANE_EAST_STRIP   = 8.0
export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Port register strips and the release region, by register name
export LANE_PORT_STRIP   = 6.0
export LANE_EAST_UNITS   = u_release.*
export LANE_RELEASE_MARGIN = 10.0
export LANE_CENTRE_UNITS  = g_column*
export LANE_CENTRE_FROM   = 0.5

# Taps
export LANE_TAP_DISTANCE = 25

# Steps of our own
export FOOTPRINT_TCL       = $(LANE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(LANE_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(LANE_FLOW_DIR)/supply_vias.tcl
export POST_FLOORPLAN_TCL  = $(LANE_FLOW_DIR)/floorplan_post.tcl

