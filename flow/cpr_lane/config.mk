# Lane partition layout settings

export DESIGN_NAME     = cpr_lane
export DESIGN_NICKNAME = cpr_lane
export PLATFORM        = asap7

LANE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR   := $(abspath $(LANE_FLOW_DIR)/../..)

# Netlist and constraints come from the synthesis stage
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(PROJECT_DIR)/constraints/cpr_lane.sdc

# Libraries at both corners, three thresholds
# The first threshold gives the taps, fillers and hold buffers.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

include $(LANE_FLOW_DIR)/floorplan.mk
include $(LANE_FLOW_DIR)/place.mk
include $(LANE_FLOW_DIR)/route.mk
