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

# Scan chains
# A lockup latch counts as beside a lane scan pin within this Manhattan
# distance (um) of the pin's centre. Stitching stands it a few microns outside
# the lane edge, and the rest leaves room for legalization.
export TOP_CHECK_SCAN_CHAINS   = 32
export TOP_CHECK_LANE_SEGMENTS = 8
export TOP_CHECK_SCAN_FLOP     = SDF*
export TOP_CHECK_LOCKUP_CELL   = DLL*_ASAP7_75t_*
export TOP_CHECK_LOCKUP_REACH  = 10.0
