# Top level targets

TOP_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR    := $(TOP_PROJECT_DIR)/flow/cpr_top
TOP_BUILD_DIR   := $(TOP_PROJECT_DIR)/build/cpr_top

include $(TOP_PROJECT_DIR)/tools/top.mk

FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Sources
TOP_RTL := $(sort $(wildcard $(TOP_PROJECT_DIR)/rtl/top/*.sv)) \
  $(addprefix $(TOP_PROJECT_DIR)/rtl/common/,cpr_regfile_128x64.sv cpr_sync.sv cpr_reset_sync.sv cpr_clock_mux.sv cpr_clock_gate.sv)
TOP_SDC      := $(TOP_PROJECT_DIR)/constraints/cpr_top.sdc

# Lane views
# The top places against the views that the lane's flow writes from its
# placed database, and waits for them: the lane's abstract stage runs first.
TOP_LANE_VIEWS ?= $(TOP_PROJECT_DIR)/build/cpr_lane/abstract
TOP_LANE_READY := $(call stage_stamp,abstract)
export TOP_LANE_VIEWS

# Flow folders
TOP_WORK     := $(TOP_BUILD_DIR)/flow
TOP_RESULTS  := $(TOP_WORK)/results/asap7/cpr_top/base
TOP_PLACED   := $(TOP_RESULTS)/3_6_place_repair_timing.odb

# Cells that the flow may not use
# The platform sets its own list, so this one goes on the command line. The
# top keeps DFFASRHQN for the TAP and the reset synchronizers.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

TOP_FLOW      = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) $(TOP_FLOW_TOOLS) \
  SKIP_REPORT_METRICS=1 DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_TIMED     = /usr/bin/time -f "$@: %e s" -a -o $(TOP_BUILD_DIR)/times.txt

.PHONY: synth-top floorplan-top place-top timing-top def-top picture-top record-top early-top top clean-top

top: synth-top floorplan-top place-top def-top timing-top

# Synthesis of the top's own logic
synth-top: $(TOP_BUILD_DIR)/synth/cpr_top.v

$(TOP_BUILD_DIR)/synth/cpr_top.v: $(TOP_RTL) $(TOP_SDC) $(TOP_PROJECT_DIR)/tools/top_synth.tcl $(TOP_LANE_READY)
	@mkdir -p $(dir $@)
	@echo "synth-top: $(words $(TOP_RTL)) sources, lane views in $(TOP_LANE_VIEWS)"
	cd $(TOP_PROJECT_DIR) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  TOP_SYNTH_DIR=$(dir $@) TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) \
	  TOP_THREADS=$(TOP_THREADS) TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(TOP_TIMED) $(TOP_SYNTH_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@python3 $(TOP_FLOW_DIR)/count_cells.py $(dir $@)cpr_top.v | tee $(dir $@)cells.txt

# Floorplan: outline from the lane's view, macros, taps, grid
TOP_FLOORPLAN_INPUTS := $(TOP_SDC) $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/floorplan.mk \
  $(addprefix $(TOP_FLOW_DIR)/,outline.py dont_use.tcl geometry.tcl macros.tcl pins.tcl routing.tcl tapcell.tcl pdn.tcl)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD_DIR)/synth/cpr_top.v $(TOP_FLOORPLAN_INPUTS) $(TOP_LANE_READY)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD_DIR)/synth/cpr_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	python3 $(TOP_FLOW_DIR)/outline.py $(TOP_LANE_VIEWS)/cpr_lane.lef \
	  --settings $(TOP_FLOW_DIR)/floorplan.mk > $(TOP_BUILD_DIR)/outline.txt
	$(TOP_TIMED) $(TOP_FLOW) DIE_AREA="$$(sed -n 1p $(TOP_BUILD_DIR)/outline.txt)" \
	  CORE_AREA="$$(sed -n 2p $(TOP_BUILD_DIR)/outline.txt)" do-1_synth do-floorplan
	@echo "floorplan-top: $@"

# Placement from the saved floorplan
place-top: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_DIR)/place.mk $(TOP_FLOW_DIR)/dont_use.tcl
	$(TOP_TIMED) $(TOP_FLOW) do-place do-3_6_place_repair_timing
	@echo "place-top: $@"

# Placed design as DEF, for sign-off and the open tools
def-top: $(TOP_BUILD_DIR)/place/cpr_top.def

$(TOP_BUILD_DIR)/place/cpr_top.def: $(TOP_PLACED)
	@mkdir -p $(dir $@)
	cd $(TOP_BUILD_DIR) && TOP_ODB=$< TOP_DEF=$@ $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_def.tcl > $(dir $@)write_def.log 2>&1

# Placed timing at the slow corner in each mode
TOP_MODES ?= func capture mbist shift tap

timing-top: $(TOP_PLACED)
	@mkdir -p $(TOP_BUILD_DIR)/timing
	@rm -f $(TOP_BUILD_DIR)/timing/summary.txt
	cd $(TOP_PROJECT_DIR) && for mode in $(TOP_MODES); do \
	  echo "timing-top: $$mode"; \
	  SIGNOFF_MODE=$$mode TOP_ODB=$(TOP_PLACED) TOP_SDC=$(TOP_SDC) \
	    TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_REPORTS=$(TOP_BUILD_DIR)/timing \
	    $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/report_mode.tcl > $(TOP_BUILD_DIR)/timing/$$mode.log 2>&1 \
	    || { tail -20 $(TOP_BUILD_DIR)/timing/$$mode.log; exit 1; }; \
	done
	@cat $(TOP_BUILD_DIR)/timing/summary.txt

# Picture of the placed top, drawn by the open tools
# The top's cells are drawn only from about 5 pixels a micron.
TOP_PICTURE := $(TOP_PROJECT_DIR)/doc/images/cpr_top_placed.png
TOP_PICTURE_WIDTH ?= 2400

picture-top: $(TOP_BUILD_DIR)/place/cpr_top.def
	mkdir -p $(dir $(TOP_PICTURE))
	cd $(TOP_BUILD_DIR)/place && PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  TOP_DEF=$< TOP_PICTURE=$(TOP_PICTURE) PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(TOP_FLOW_DIR)/picture.tcl < /dev/null > picture.log 2>&1 \
	  || (tail -20 picture.log; exit 1)
	python3 $(TOP_PROJECT_DIR)/scripts/palette_png.py $(TOP_PICTURE)
	@ls -l $(TOP_PICTURE)

# Record of a placement run
TOP_RUN   ?= top-$(shell date +%Y%m%d-%H%M%S)
TOP_STATE  = $(shell cat $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_FLOW_DIR)/*.tcl $(TOP_FLOW_DIR)/*.mk) | sha256sum | cut -c1-16)

record-top:
	python3 $(TOP_FLOW_DIR)/record_run.py --run $(TOP_RUN) --state $(TOP_STATE) \
	  --timing $(TOP_BUILD_DIR)/timing --logs $(TOP_WORK)/logs/asap7/cpr_top/base \
	  --cells $(TOP_BUILD_DIR)/synth/cells.txt --runs $(TOP_PROJECT_DIR)/runs \
	  --views $(patsubst $(TOP_PROJECT_DIR)/%,%,$(TOP_LANE_VIEWS))

# Constraints and taps before routing
early-top: $(TOP_BUILD_DIR)/place/cpr_top.def
	cd $(TOP_PROJECT_DIR) && $(TOP_TIMED) signoff run signoff/cpr_top.toml --early $<

clean-top:
	rm -rf $(TOP_BUILD_DIR)
