# Top level layout settings

export DESIGN_NAME     = cpr_top
export DESIGN_NICKNAME = cpr_top
export PLATFORM        = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD_DIR   ?= $(TOP_PROJECT_DIR)/build/cpr_top

# Netlist from synthesis and the flow mode of the constraints
export SYNTH_NETLIST_FILES = $(TOP_BUILD_DIR)/synth/cpr_top.v
export SDC_FILE            = $(TOP_PROJECT_DIR)/constraints/cpr_top.sdc

# Lane views, written by the lane's flow from its placed database
export TOP_LANE_VIEWS ?= $(TOP_PROJECT_DIR)/build/cpr_lane/abstract
TOP_REGFILE_LEF  = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_REGFILE_LIB  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries at both corners, three thresholds
# The first threshold gives the taps, fillers and hold buffers.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_REGFILE_LIB) $(TOP_LANE_VIEWS)/cpr_lane_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_REGFILE_LIB) $(TOP_LANE_VIEWS)/cpr_lane_FF.lib
export ADDITIONAL_LEFS = $(TOP_REGFILE_LEF) $(TOP_LANE_VIEWS)/cpr_lane.lef
export ADDITIONAL_LIBS = $(TOP_REGFILE_LIB) $(TOP_LANE_VIEWS)/cpr_lane_SS.lib

# Routing
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(TOP_FLOW_DIR)/routing.tcl

include $(TOP_FLOW_DIR)/floorplan.mk
include $(TOP_FLOW_DIR)/place.mk
include $(TOP_FLOW_DIR)/route.mk
