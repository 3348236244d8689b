# Flat timing and clock levels

FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
LAYPNR ?= /usr/local/bin/laypnr
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Sessions: each holds one mode at one corner
FLAT_BUILD ?= build/flat
FLAT_MODES ?= func capture mbist shift tap
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_TIME_LIMIT ?= 3600
FLAT_SKEW_LIMIT ?= 30

# Netlists and parasitics
FLAT_TOP_NETLIST ?= build/cpr_top/final/cpr_top.v
FLAT_LANE_NETLIST ?= build/cpr_lane/final/cpr_lane.v
FLAT_TOP_SPEF_SS ?= build/signoff/cpr_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= build/signoff/cpr_top/parasitics/FF.spef
FLAT_LANE_SPEF_SS ?= build/signoff/cpr_lane/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= build/signoff/cpr_lane/parasitics/FF.spef
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SDC ?= constraints/cpr_top.sdc

# Development only: placed netlists, no parasitics, ideal clocks
# Such a run is reported but never passes.
FLAT_DEVELOPMENT ?= 0

# Libraries: the platform's WC lists at SS and BC lists at FF, three thresholds
# The macros have a typical view only.
flat_cells = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
FLAT_LIBERTY_SS = $(call flat_cells,SS) $(FLAT_MACRO_LIBERTY)
FLAT_LIBERTY_FF = $(call flat_cells,FF) $(FLAT_MACRO_LIBERTY)

# Session names are flat-session.CORNER.MODE
FLAT_SESSIONS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-session.$(corner).$(mode)))
flat_corner = $(word 1,$(subst ., ,$(1)))
flat_mode = $(word 2,$(subst ., ,$(1)))
flat_out = $(FLAT_BUILD)/$(call flat_corner,$(1))/$(call flat_mode,$(1))
flat_clock_table = $(if $(filter func,$(call flat_mode,$(1))),$(abspath $(FLAT_BUILD)/$(call flat_corner,$(1))/clock_levels.txt))

.PHONY: flat-timing flat-sessions $(FLAT_SESSIONS)

# Every mode at every corner, then the summary and the clock table
# The sessions go on past a failure, so that the summary shows them all; it
# fails on a missing or failing result.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	-$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -k -j $(FLAT_JOBS) flat-sessions
	$(PYTHON) flow/flat/flat_summary.py --build $(FLAT_BUILD) --corners $(FLAT_CORNERS) \
	  --modes $(FLAT_MODES) --skew-limit $(FLAT_SKEW_LIMIT)

flat-sessions: $(FLAT_SESSIONS)

# One session; each corner's func session also measures the clock levels
$(FLAT_SESSIONS): flat-session.%:
	@mkdir -p $(call flat_out,$*)
	@rm -f $(call flat_out,$*)/result.txt $(call flat_clock_table,$*)
	@echo "flat timing: $(call flat_mode,$*) at $(call flat_corner,$*)"
	@SIGNOFF_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBERTY='$(FLAT_LIBERTY_$(call flat_corner,$*))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$*)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(call flat_corner,$*)) \
	  FLAT_LANES='$(FLAT_LANES)' FLAT_SDC=$(FLAT_SDC) FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
	  FLAT_OUT=$(abspath $(call flat_out,$*)) FLAT_CLOCK_TABLE=$(call flat_clock_table,$*) \
	  timeout $(FLAT_TIME_LIMIT) $(LAYPNR) -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/flat_timing.tcl \
	  > $(call flat_out,$*)/session.log 2>&1 \
	  || { tail -20 $(call flat_out,$*)/session.log; exit 1; }
	@grep "^flat timing: .* WNS\|^clock levels:" $(call flat_out,$*)/session.log || true
