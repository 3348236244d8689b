# Top level floorplan settings

# Outline
# The flow sizes the die from the lane's view: two lanes and the spine
# across, two rows and the channel up, with a port strip at each edge.
export TOP_PORT_STRIP   = 8.0
# The east strip holds the last FEC stage and its port buffers, two cells a
# bit, which spilled into the channel's mouth at 8 um and overflowed there.
# At 16 um the router still left about 150 markers where the channel's
# wires turn into the strip.
export TOP_EAST_STRIP   = 24.0
# The spine holds two columns of deskew macros, 8.4 um wide, with their
# pins facing the lanes, and the top's logic between them.
export TOP_SPINE        = 68.0
export TOP_ROW_CHANNEL  = 12.0
export TOP_CORE_MARGIN  = 0.96

# Regions
# The gap between a macro column and its lanes takes the macros' pins and
# every wire into the lanes' near edge. At 4 um the east gap, with the 450
# inputs of lanes 1 and 3, left 2,500 router markers on M4.
export TOP_MACRO_GAP    = 12.0
export TOP_MACRO_SPACING = 1.0

# Band use over the lanes
# The lanes keep a third of their M6 tracks free in bands, and the top fills
# at most 70% of them.
export TOP_BAND_USE = 0.70

# Keep-outs around macros
export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Pin layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Steps of our own
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_PDN_TCL         = $(TOP_FLOW_DIR)/pdn_pre.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/pdn_post.tcl
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/dont_use.tcl

# Scan flops
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
