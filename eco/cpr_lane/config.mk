# Lane settings of the clock tree ECO

# The released lane's settings, then the tree's own
ECO_LANE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_LANE_CONFIG_DIR)/../../flow/cpr_lane/config.mk

# Clock tree hooks
export PRE_CTS_TCL  = $(ECO_LANE_CONFIG_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(ECO_LANE_CONFIG_DIR)/cts_post.tcl

# H-tree: a stem from the pin to the sinks' centre, then three splits in
# four of equal sink count to 64 taps, and leaf buffers of up to 36 sinks
export LANE_TREE_LEVELS = 3
export LANE_TREE_CELL   = BUFx16f_ASAP7_75t_L
export LANE_TAP_CELL    = BUFx12f_ASAP7_75t_L
export LANE_STEM_STEP   = 70.0
export LANE_LEAF_SIZE   = 36
export LANE_LEAF_SPAN   = 24
export LANE_LEAF_CELL   = BUFx12f_ASAP7_75t_L

# The one-cycle loops: the phase accumulator and the block-phase unwrap
export LANE_TREE_GROUPS = u_carrier.u_phase_accumulator.accumulator?[0-9]* u_carrier.u_phase_estimator.unwrapped?[0-9]*

# Leaf trees of the layout tool, where LANE_LEAF_SIZE is 0
export LANE_LEAF_ARGS = -max_skew 8 -sink_clustering_size 40 -sink_clustering_max_diameter 30

# Balance: the trunk's nodes sized to the latest of their level, then taps
# and leaves to their median, at both corners
# Delay buffers (a chain of up to LANE_BALANCE_CHAIN) would add a stage to
# most taps, and scale from SS to FF unlike the trunk.
export LANE_BALANCE_CELL    = BUFx4_ASAP7_75t_L
export LANE_BALANCE_CHAIN   = 0
export LANE_BALANCE_WINDOW  = 2.0
export LANE_BALANCE_ROUNDS  = 2
export LANE_BALANCE_SAMPLE  = 10
export LANE_TRUNK_SIZES = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export LANE_TAP_SIZES  = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export LANE_LEAF_SIZES = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L

# Routing: the released lane's settings, with the start cells held
export PRE_GLOBAL_ROUTE_TCL = $(ECO_LANE_CONFIG_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(ECO_LANE_CONFIG_DIR)/global_route_post.tcl

# Routing and routed repair settings
include $(ECO_LANE_CONFIG_DIR)/route.mk

# Repair keeps the start's buffers, moves no cell and sizes within each
# cell's footprint, since the frozen placement counts a cell that a wider
# size pushed aside
export SKIP_BUFFER_REMOVAL = 1
export ECO_SKIP_CELL_MOVES = 1
export MATCH_CELL_FOOTPRINT = 1
export ECO_RESTORE_START = 1
export LANE_HOLD_PLACEMENT = $(ECO_LANE_CONFIG_DIR)/hold_placement.tcl
