# Lane settings of the clock tree ECO

# The released lane's settings, then the tree's own
ECO_LANE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_LANE_CONFIG_DIR)/../../flow/cpr_lane/config.mk

# Clock tree hooks
export PRE_CTS_TCL  = $(ECO_LANE_CONFIG_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(ECO_LANE_CONFIG_DIR)/cts_post.tcl

# H-tree: a stem from the pin to the core's centre, then two splits in four to 16 taps
export LANE_TREE_LEVELS = 2
export LANE_TREE_CELL   = BUFx16f_ASAP7_75t_L
export LANE_TAP_CELL    = BUFx12f_ASAP7_75t_L
export LANE_STEM_STEP   = 70.0

# Tap balance
export LANE_BALANCE_CELL   = BUFx4_ASAP7_75t_L
export LANE_BALANCE_CHAIN  = 3
export LANE_BALANCE_WINDOW = 2.0
export LANE_BALANCE_ROUNDS = 2
export LANE_BALANCE_SAMPLE = 10

# Tap cell sizes, strongest first, for the balance's last step
export LANE_TAP_SIZES = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Leaf trees under the taps
export LANE_LEAF_ARGS = -max_skew 8 -sink_clustering_size 40 -sink_clustering_max_diameter 30

# Routing: the released lane's settings, with the start cells held
export PRE_GLOBAL_ROUTE_TCL = $(ECO_LANE_CONFIG_DIR)/global_route_pre.tcl


# Routing and routed repair settings
include $(ECO_LANE_CONFIG_DIR)/route.mk

# Repair keeps the start's buffers and moves no cell, which the frozen
# placement counts
export SKIP_BUFFER_REMOVAL = 1
export ECO_SKIP_CELL_MOVES = 1
