# Top settings of the clock tree ECO

# The released top's settings; the lane views and the lane GDS come from the
# lane ECO, named on the command line
ECO_TOP_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_TOP_CONFIG_DIR)/../../flow/cpr_top/config.mk

# Clock tree hooks: the released trunk and taps, a latch tap in each group
# with latches, and a balance at both corners
export PRE_CTS_TCL  = $(ECO_TOP_CONFIG_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(ECO_TOP_CONFIG_DIR)/cts_post.tcl
export CTS_ARGS = -clk_nets {clock_top_south clock_top_spine clock_top_north clock_top_west clock_top_east0 clock_top_east1 clock_top_east2 clock_top_south_latch clock_top_spine_latch clock_top_west_latch ring_clock jtag_tck} -max_skew 10 -no_tree_balance \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Balance: cells that shrink by different shares from SS to FF, the one
# that shrinks least first
# The lanes' registers come 1.58 times as late at SS as at FF, and a chain
# of BUFx2_ASAP7_75t_SL 1.73 times, so the latch taps, balanced with it,
# came 15 ps after the lanes' mean at SS and 14 ps before it at FF (run
# eco-top-22). A BUFx16f_ASAP7_75t_SL stage is 1.60 times as slow at SS.
export TOP_ECO_CELLS      = BUFx16f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_SL
export TOP_ECO_STEPS      = 24
export TOP_ECO_SAMPLE     = 10

# Window of the top's registers about the lanes' mean, in ps
# In the flat design of runs eco-lane-21 and eco-top-22 the lanes' registers
# lie from 11.1 ps before to 14.0 ps after their mean at SS, and from 12.2
# before to 17.6 after at FF. A top register within 30 ps of all of them
# lies from -16.0 to +18.9 ps about that mean at SS and from -12.4 to +17.8
# ps at FF. The balance aims 3 ps inside.
export TOP_ECO_WINDOW_SLOW = -13.0 15.9
export TOP_ECO_WINDOW_FAST = -9.4 14.8
export TOP_ECO_LEAF_SIZES = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export TOP_ECO_FEED_STEPS = 60.0 100.0 160.0 1e9
export TOP_ECO_COARSE     = 30.0

# Aim at the lanes' views, not 8 ps ahead as the release does
# With the release's aim, flat timing put the lanes 15.6 ps (SS) and 19.2 ps
# (FF) after the top's registers (run eco-top-11); aimed 9 ps after the
# views, the top came 21.2 and 16.5 ps after the lanes (run eco-top-12),
# since the lane pins moved with the trunk's leaves too.
export TOP_BALANCE_AIM    = 0.0

# Routing: the released top's settings, with the start cells held
export PRE_GLOBAL_ROUTE_TCL = $(ECO_TOP_CONFIG_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ECO_TOP_CONFIG_DIR)/global_route_post.tcl

# Routed repair's hold margin
# Sign-off read the lane inputs' hold at FF 11 ps below the routed repair's
# own figure (run eco-top-20: -1.2 ps against +9.9 ps). Hold repairs at one
# corner alone read the inputs as sign-off does, but cannot see setup at the
# other corner, and cost 63 ps of setup at SS on the same inputs (run
# eco-top-21), so the repair with both corners loaded asks for more instead.
export TOP_ECO_HOLD_MARGIN = 20
