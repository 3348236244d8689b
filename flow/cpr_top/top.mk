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

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top finish-top report-top check-routed-top timing-top def-top picture-top record-top early-top top clean-top

top: def-top timing-top

# Stage keys: a hash of each stage's inputs and of the stage before
# A stage runs again only when its key differs from that of its last run.
TOP_STAMPS := $(TOP_BUILD_DIR)/stamps
top_hash_files = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
top_hash_text = $(shell echo '$(1)' | sha256sum | cut -c1-16)
top_stamp = $(TOP_STAMPS)/$(1).key
define top_keyed_stage
ifneq ($$(shell cat $$(call top_stamp,$(1)) 2>/dev/null),$(2))
.PHONY: $$(call top_stamp,$(1))
endif
endef

TOP_LANE_VIEW_FILES = $(TOP_LANE_VIEWS)/cpr_lane.lef $(TOP_LANE_VIEWS)/cpr_lane_SS.lib $(TOP_LANE_VIEWS)/cpr_lane_FF.lib
TOP_FLOORPLAN_INPUTS := $(TOP_SDC) $(TOP_FLOW_DIR)/config.mk $(TOP_FLOW_DIR)/floorplan.mk \
  $(addprefix $(TOP_FLOW_DIR)/,outline.py dont_use.tcl geometry.tcl macros.tcl pins.tcl routing.tcl tapcell.tcl pdn.tcl pdn_bands.tcl pdn_pre.tcl pdn_post.tcl scan_swap.tcl)
TOP_PLACE_INPUTS := $(addprefix $(TOP_FLOW_DIR)/,place.mk dont_use.tcl global_place_post.tcl scan_stitch.tcl detail_place_pre.tcl) $(TOP_PROJECT_DIR)/flow/cpr_lane/scan_stitch.tcl
TOP_CTS_INPUTS := $(addprefix $(TOP_FLOW_DIR)/,route.mk cts_pre.tcl cts_post.tcl clock_trunk.tcl clock_balance.tcl detail_route_post.tcl)
TOP_LANE_GDS ?= $(TOP_PROJECT_DIR)/build/cpr_lane/final/cpr_lane.gds
export TOP_LANE_GDS
TOP_FINISH_INPUTS := $(TOP_FLOW_DIR)/write_final.tcl $(TOP_FLOW_DIR)/final_report_pre.tcl $(TOP_LANE_GDS)

TOP_SYNTH_KEY := $(call top_hash_text,$(call top_hash_files,$(TOP_RTL) $(TOP_SDC) $(TOP_PROJECT_DIR)/tools/top_synth.tcl $(TOP_LANE_VIEW_FILES)) $(TOP_THREADS) $(TOP_SYNTH_EFFORT))
TOP_FLOORPLAN_KEY := $(call top_hash_text,$(TOP_SYNTH_KEY) $(call top_hash_files,$(TOP_FLOORPLAN_INPUTS)) $(TOP_THREADS))
TOP_PLACE_KEY := $(call top_hash_text,$(TOP_FLOORPLAN_KEY) $(call top_hash_files,$(TOP_PLACE_INPUTS)))
TOP_CTS_KEY := $(call top_hash_text,$(TOP_PLACE_KEY) $(call top_hash_files,$(TOP_CTS_INPUTS)))
TOP_ROUTE_KEY := $(call top_hash_text,$(TOP_CTS_KEY))
TOP_ECO_KEY := $(call top_hash_text,$(TOP_ROUTE_KEY) $(call top_hash_files,$(TOP_PROJECT_DIR)/tools/eco_top.tcl))
TOP_FINISH_KEY := $(call top_hash_text,$(TOP_ECO_KEY) $(call top_hash_files,$(TOP_FINISH_INPUTS)))
$(eval $(call top_keyed_stage,synth,$(TOP_SYNTH_KEY)))
$(eval $(call top_keyed_stage,floorplan,$(TOP_FLOORPLAN_KEY)))
$(eval $(call top_keyed_stage,place,$(TOP_PLACE_KEY)))
$(eval $(call top_keyed_stage,cts,$(TOP_CTS_KEY)))
$(eval $(call top_keyed_stage,route,$(TOP_ROUTE_KEY)))
$(eval $(call top_keyed_stage,eco,$(TOP_ECO_KEY)))
$(eval $(call top_keyed_stage,finish,$(TOP_FINISH_KEY)))

# Synthesis of the top's own logic
synth-top: $(call top_stamp,synth)

$(call top_stamp,synth): | $(TOP_LANE_READY)
	@mkdir -p $(TOP_BUILD_DIR)/synth $(TOP_STAMPS)
	@echo "synth-top: $(words $(TOP_RTL)) sources, lane views in $(TOP_LANE_VIEWS), key $(TOP_SYNTH_KEY)"
	rm -f $@ $(call top_stamp,floorplan)
	cd $(TOP_PROJECT_DIR) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  TOP_SYNTH_DIR=$(TOP_BUILD_DIR)/synth/ TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) \
	  TOP_THREADS=$(TOP_THREADS) TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(TOP_TIMED) $(TOP_SYNTH_RUN) > $(TOP_BUILD_DIR)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD_DIR)/synth/synth.log; exit 1)
	@python3 $(TOP_FLOW_DIR)/count_cells.py $(TOP_BUILD_DIR)/synth/cpr_top.v | tee $(TOP_BUILD_DIR)/synth/cells.txt
	echo $(TOP_SYNTH_KEY) > $@

# Floorplan: outline from the lane's view, macros, taps, grid, scan flops
floorplan-top: $(call top_stamp,floorplan)

$(call top_stamp,floorplan): | $(call top_stamp,synth)
	@echo "floorplan-top: key $(TOP_FLOORPLAN_KEY)"
	rm -f $@ $(call top_stamp,place)
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD_DIR)/synth/cpr_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	python3 $(TOP_FLOW_DIR)/outline.py $(TOP_LANE_VIEWS)/cpr_lane.lef \
	  --settings $(TOP_FLOW_DIR)/floorplan.mk > $(TOP_BUILD_DIR)/outline.txt
	$(TOP_TIMED) $(TOP_FLOW) DIE_AREA="$$(sed -n 1p $(TOP_BUILD_DIR)/outline.txt)" \
	  CORE_AREA="$$(sed -n 2p $(TOP_BUILD_DIR)/outline.txt)" do-1_synth do-floorplan
	echo $(TOP_FLOORPLAN_KEY) > $@

# Placement from the saved floorplan, with the chains stitched
place-top: $(call top_stamp,place)

$(call top_stamp,place): | $(call top_stamp,floorplan)
	@echo "place-top: key $(TOP_PLACE_KEY)"
	rm -f $@ $(call top_stamp,cts)
	$(TOP_TIMED) $(TOP_FLOW) do-place do-3_6_place_repair_timing
	echo $(TOP_PLACE_KEY) > $@

# Clock tree, with timing repair against the built tree
cts-top: $(call top_stamp,cts)

$(call top_stamp,cts): | $(call top_stamp,place)
	@echo "cts-top: key $(TOP_CTS_KEY)"
	rm -f $@ $(call top_stamp,route)
	$(TOP_TIMED) $(TOP_FLOW) do-cts
	echo $(TOP_CTS_KEY) > $@

# Global and detailed routing
route-top: $(call top_stamp,route)

$(call top_stamp,route): | $(call top_stamp,cts)
	@echo "route-top: key $(TOP_ROUTE_KEY)"
	rm -f $@ $(call top_stamp,eco)
	$(TOP_TIMED) $(TOP_FLOW) do-5_1_grt do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_routed.odb
	echo $(TOP_ROUTE_KEY) > $@

# Routed repair of the last misses, then fillers
eco-top: $(call top_stamp,eco)

$(call top_stamp,eco): | $(call top_stamp,route)
	@echo "eco-top: key $(TOP_ECO_KEY)"
	rm -f $@ $(call top_stamp,finish) $(TOP_RESULTS)/5_2_route.odb
	$(TOP_TIMED) $(TOP_FLOW) RUN_SCRIPT=$(TOP_PROJECT_DIR)/tools/eco_top.tcl RUN_LOG_NAME_STEM=5_2_eco run
	test -f $(TOP_RESULTS)/5_2_route.odb || (echo "eco-top: no repaired database"; exit 1)
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_flow.odb
	$(TOP_TIMED) $(TOP_FLOW) SIGNOFF_MODE=capture TOP_ECO_FROM=5_2_route_flow.odb \
	  RUN_SCRIPT=$(TOP_PROJECT_DIR)/tools/eco_top.tcl RUN_LOG_NAME_STEM=5_2_eco_capture run
	test -f $(TOP_RESULTS)/5_2_route.odb || (echo "eco-top: no repaired database in capture mode"; exit 1)
	$(TOP_TIMED) $(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $(TOP_ECO_KEY) > $@

# Fill, final report, merged GDS and the hand-off files
TOP_FINAL := $(TOP_BUILD_DIR)/final
finish-top: $(call top_stamp,finish)

$(call top_stamp,finish): | $(call top_stamp,eco)
	@echo "finish-top: key $(TOP_FINISH_KEY)"
	rm -f $@
	test -f $(TOP_LANE_GDS) || (echo "finish-top: no lane GDS at $(TOP_LANE_GDS)"; exit 1)
	$(TOP_TIMED) $(TOP_FLOW) do-finish do-gds
	@mkdir -p $(TOP_FINAL)
	cd $(TOP_BUILD_DIR) && RESULTS_DIR=$(TOP_RESULTS) FINAL_DIR=$(TOP_FINAL) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_final.tcl > $(TOP_FINAL)/write_final.log 2>&1 \
	  || (tail -20 $(TOP_FINAL)/write_final.log; exit 1)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/cpr_top.gds
	echo $(TOP_FINISH_KEY) > $@

# Routed timing of every mode at both corners, with the flow's parasitics
# The static timer reads them as sign-off does, one corner a session.
report-top: $(call top_stamp,finish)
	@mkdir -p $(TOP_BUILD_DIR)/timing
	cd $(TOP_PROJECT_DIR) && for corner in SS FF; do \
	  for mode in $(TOP_MODES); do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM_DIR) ROUTED_TOP=cpr_top \
	      ROUTED_MACRO_LIBS="$(TOP_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_LANE_VIEWS)/cpr_lane_@CORNER@.lib" \
	      ROUTED_NETLIST=$(TOP_FINAL)/cpr_top.v ROUTED_SPEF=$(TOP_FINAL)/cpr_top.spef ROUTED_SDC=$(TOP_SDC) \
	      REPORT_OUT=$(TOP_BUILD_DIR)/timing/6_final.$$mode.$$corner.txt \
	      sta -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(TOP_BUILD_DIR)/timing/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait

# Routed top against slack, router markers and constraint gaps
check-routed-top: report-top
	python3 $(TOP_PROJECT_DIR)/scripts/check_routed.py --level cpr_top \
	  --timing $(foreach corner,SS FF,$(foreach mode,$(TOP_MODES),$(TOP_BUILD_DIR)/timing/6_final.$(mode).$(corner).txt)) \
	  --drc $(TOP_WORK)/reports/asap7/cpr_top/base/5_2_eco_markers.txt --pending $(TOP_PROJECT_DIR)/signoff/pending

# Placed design as DEF, for sign-off and the open tools
def-top: $(TOP_BUILD_DIR)/place/cpr_top.def

$(TOP_BUILD_DIR)/place/cpr_top.def: $(call top_stamp,place)
	@mkdir -p $(dir $@)
	cd $(TOP_BUILD_DIR) && TOP_ODB=$(TOP_PLACED) TOP_DEF=$@ $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_def.tcl > $(dir $@)write_def.log 2>&1

# Placed timing at the slow corner in each mode
TOP_MODES ?= func capture mbist shift tap

timing-top: $(call top_stamp,place)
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

# Picture of the routed top, drawn by the open tools
# The top's cells are drawn only from about 5 pixels a micron.
TOP_PICTURE := $(TOP_PROJECT_DIR)/doc/images/cpr_top.png
TOP_PICTURE_WIDTH ?= 2400

picture-top: $(call top_stamp,finish)
	mkdir -p $(dir $(TOP_PICTURE)) $(TOP_BUILD_DIR)/picture
	cd $(TOP_BUILD_DIR)/picture && PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  TOP_DEF=$(TOP_FINAL)/cpr_top.def TOP_PICTURE=$(TOP_PICTURE) PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(TOP_FLOW_DIR)/picture.tcl < /dev/null > picture.log 2>&1 \
	  || (tail -20 picture.log; exit 1)
	python3 $(TOP_PROJECT_DIR)/scripts/palette_png.py $(TOP_PICTURE)
	@ls -l $(TOP_PICTURE)

# Record of a placement run
TOP_RUN   ?= top-$(shell date +%Y%m%d-%H%M%S)
TOP_STATE  = $(shell cat $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_FLOW_DIR)/*.tcl $(TOP_FLOW_DIR)/*.mk) $(TOP_PROJECT_DIR)/tools/eco_top.tcl | sha256sum | cut -c1-16)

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

# Placed top against the floorplan and scan targets
.PHONY: check-top-floorplan
TOP_CHECK_DEF ?= $(TOP_BUILD_DIR)/place/cpr_top.def

check-top-floorplan: $(TOP_CHECK_DEF)
	python3 $(TOP_PROJECT_DIR)/scripts/check_top_floorplan.py $(TOP_CHECK_DEF) \
	  --config $(TOP_FLOW_DIR)/config.mk --config $(TOP_FLOW_DIR)/floorplan.mk \
	  --config $(TOP_FLOW_DIR)/place.mk --config $(TOP_FLOW_DIR)/route.mk \
	  --config $(TOP_FLOW_DIR)/check.mk \
	  --define TOP_FLOW_DIR=$(TOP_FLOW_DIR) --lane-lef $(TOP_LANE_VIEWS)/cpr_lane.lef \
	  --platform $(TOP_PLATFORM_DIR)
