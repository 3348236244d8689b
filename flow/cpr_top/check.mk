# Bounds for the top's floorplan check

# Blocks
export TOP_CHECK_LANE_MASTER   = cpr_lane
export TOP_CHECK_DESKEW_MASTER = fakeregfile_128x64

# Channels between the lanes and macros, in um
export TOP_CHECK_CHANNEL_MAX = 12.0

# Routing layers and the lanes' M6 bands
export TOP_CHECK_SIGNAL_TOP = M7
export TOP_CHECK_POWER_ONLY = M8 M9
export TOP_CHECK_BAND_USE   = 0.70
# Wires that end on a lane pin reach this far (um) over the lane's edge and
# are not counted as crossing it.
export TOP_CHECK_PIN_REACH  = 1.0

# Scan chains
# A lockup latch counts as beside its pin within this Manhattan distance (um)
# of the pin's centre: the entry latch beside the lane's scan input, the exit
# latch beside the chain's scan_out port. Stitching stands each a few microns
# from its pin; in the crowded south strip legalization moved exit latches up
# to 35 um at placement.
export TOP_CHECK_SCAN_CHAINS   = 32
export TOP_CHECK_LANE_SEGMENTS = 8
export TOP_CHECK_SCAN_FLOP     = SDF*
export TOP_CHECK_LOCKUP_CELL   = DLL*_ASAP7_75t_*
export TOP_CHECK_LOCKUP_REACH  = 40.0
