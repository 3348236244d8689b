# Top level clock tree, routing and finishing settings

# Clock tree
# Timing repair waits for the tree, then the port budgets are taken again from
# the tree's mean arrival (see cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_CLOCK_WIRE_LAYER   = M5
export TOP_SDC_PATH           = $(TOP_PROJECT_DIR)/constraints/cpr_top.sdc
export HOLD_SLACK_MARGIN      = 5

# Clock structure
# A trunk of fixed buffers runs up the spine and along the row channel to the
# four lane clock pins (clock_trunk.tcl). The tree builder makes the trees of
# the top's own registers from one tap for each group (south strip, spine
# with channel, north strip, west strip, each third of the east strip), of the ring node behind
# its clock mux, and of TCK. A balance step then delays each tap, or the
# trunk, until each group's registers and the lanes' meet in the mean at the
# slow corner, counting the lanes' insertion from their view. Skew is bounded, or
# the tree builder spends it on timing. The ring and TCK trees cross to the
# core clock only through synchronizers and need not wait for it.
export TOP_TRUNK_CELL     = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_STEP     = 60.0
export TOP_CLOCK_CHAIN_STEP = 60.0
export TOP_CLOCK_TAP_NET  = clock_top
export TOP_RING_CLOCK_NET = ring_clock
export TOP_RING_PORT_NET  = ring_clock_port
export TOP_RING_PORT_CELL = BUFx4f_ASAP7_75t_L
export TOP_BALANCE_CELL   = BUFx2_ASAP7_75t_SL
export TOP_BALANCE_ROUNDS = 16
export TOP_BALANCE_WINDOW = 5.0
export TOP_BALANCE_STEP   = 15.0
export TOP_BALANCE_AIM    = 8.0
export CTS_ARGS = -clk_nets {clock_top_south clock_top_exit clock_top_spine clock_top_north clock_top_west clock_top_east0 clock_top_east1 clock_top_east2 ring_clock jtag_tck} -max_skew 25 -no_tree_balance \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Routing
# The stock flow sources FASTROUTE_TCL only at the floorplan, and the layer
# adjustments outlive it in the database but the region adjustments over the
# lanes do not: run top-11's global route took the full bands. The routing
# settings are therefore set again ahead of global routing.
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/routing.tcl
export POST_DETAIL_ROUTE_TCL  = $(TOP_FLOW_DIR)/detail_route_post.tcl
export TOP_ROUTE_CALLS        = 2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finishing
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW_DIR)/final_report_pre.tcl
# The deskew macros and the lanes' frame macros have no layout in the kit,
# and the lanes' layout is merged from their own run.
export GDS_ALLOW_EMPTY        = fake.*
export ADDITIONAL_GDS         = $(TOP_LANE_GDS)

# Routed repair of the last misses
# Sign-off's extraction read setup about 8 ps below the flow's own in
# trials top-19 and top-20, and hold about 6 ps below it in trials top-29
# and top-30, so the repair aims at 12 ps of setup and 10 ps of hold.
export TOP_ECO_SETUP_MARGIN   = 12
export TOP_ECO_HOLD_MARGIN    = 10
export TOP_RING_OUTPUT_HOLD   = 10
