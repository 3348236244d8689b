# Lane tools and flow stages

# Tools
GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON  ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Fixed threads, so that runs repeat
LANE_THREADS ?= 4

# Lane build settings
# COLUMNS stays at the RTL's default unless a run names it
LANE_COLUMNS ?=
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.sv)) rtl/common/cpr_sram_256x64.sv \
            rtl/common/cpr_clock_gate.sv rtl/common/cpr_sync.sv
LANE_SDC := constraints/cpr_lane.sdc
LANE_BUILD ?= build/cpr_lane
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_FLOW := flow/cpr_lane
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0
LANE_RUN ?= $(shell date +%Y%m%d-%H%M%S)

# Stop a stage that runs past this many seconds
LANE_STAGE_LIMIT ?= 5400
LANE_PLACED_DEF := $(LANE_BUILD)/cpr_lane_placed.def

# The stock flow on the place-and-route tool, with its netlist from synthesis
ORFS_WORK := $(abspath $(LANE_BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cpr_lane/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/cpr_lane/base
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
PNR_EFFORT ?= high
PNR_CLOSE_REACHABLE ?= 1
PNR_AREA_PER_PERIOD ?= 1.2
PNR_OPTIONS := $(abspath tools/laypnr_options.tcl)
ORFS_SETTINGS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LANE_THREADS) SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' PNR_EFFORT=$(PNR_EFFORT) \
  PNR_CLOSE_REACHABLE=$(PNR_CLOSE_REACHABLE) PNR_AREA_PER_PERIOD=$(PNR_AREA_PER_PERIOD) \
  PRE_GLOBAL_PLACE_TCL=$(PNR_OPTIONS) PRE_RESIZE_TCL=$(PNR_OPTIONS) PRE_DETAIL_PLACE_TCL=$(PNR_OPTIONS) \
  PNR_OPTIONS=$(PNR_OPTIONS)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base $(ORFS_SETTINGS)

# Stage keys: a hash of each stage's inputs and of the stage before
hash_files = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
hash_text = $(shell echo '$(1)' | sha256sum | cut -c1-16)
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) -version 2>/dev/null)
SYNTH_KEY := $(call hash_text,$(call hash_files,$(LANE_RTL) tools/synth_lane.tcl $(LANE_SDC)) $(LANE_RTL) $(LANE_COLUMNS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(LANE_THREADS) $(TOOL_VERSIONS))
FLOORPLAN_KEY := $(call hash_text,$(SYNTH_KEY) $(call hash_files,$(LANE_FLOW)/config.mk $(LANE_FLOW)/floorplan.mk $(LANE_FLOW)/outline.py $(LANE_FLOW)/bands.tcl $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/macros.tcl $(LANE_FLOW)/regions.tcl $(LANE_FLOW)/tapcell.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/floorplan_post.tcl $(LANE_FLOW)/scan_swap.tcl $(LANE_FLOW)/constant_flops.tcl $(LANE_FLOW)/supply_vias.tcl) $(LAYPNR) $(LANE_THREADS) $(PNR_EFFORT) $(PNR_CLOSE_REACHABLE) $(ORFS_DONT_USE))
PLACE_KEY := $(call hash_text,$(FLOORPLAN_KEY) $(call hash_files,$(LANE_FLOW)/place.mk $(LANE_FLOW)/global_place_post.tcl $(LANE_FLOW)/port_registers.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/place_repair.tcl tools/laypnr_options.tcl) $(PNR_AREA_PER_PERIOD))
REPORT_KEY := $(call hash_text,$(PLACE_KEY) $(call hash_files,$(LANE_FLOW)/report_timing.tcl $(LANE_FLOW)/write_def.tcl $(LANE_FLOW)/record_run.py))
CTS_KEY := $(call hash_text,$(PLACE_KEY) $(call hash_files,$(LANE_FLOW)/route.mk $(LANE_FLOW)/cts_pre.tcl $(LANE_FLOW)/cts_post.tcl))
ROUTE_KEY := $(call hash_text,$(CTS_KEY) $(call hash_files,$(LANE_FLOW)/global_route_pre.tcl $(LANE_FLOW)/detail_route_pre.tcl))
ECO_KEY := $(call hash_text,$(ROUTE_KEY) $(call hash_files,tools/eco_lane.tcl))
FINISH_KEY := $(call hash_text,$(ECO_KEY) $(call hash_files,$(LANE_FLOW)/write_final.tcl))
FINAL_REPORT_KEY := $(call hash_text,$(FINISH_KEY) $(call hash_files,flow/routed_timing.tcl))
ABSTRACT_KEY := $(call hash_text,$(FINISH_KEY) $(call hash_files,$(LANE_FLOW)/abstract_lef.tcl $(LANE_FLOW)/abstract_lib.tcl scripts/lane_edge_obstructions.py scripts/check_lane_views.py scripts/check_floorplan.py))

# A stage runs again only when its key differs from that of its last run
stage_stamp = $(LANE_STAMPS)/$(1).key
define keyed_stage
ifneq ($$(shell cat $$(call stage_stamp,$(1)) 2>/dev/null),$(2))
.PHONY: $$(call stage_stamp,$(1))
endif
endef
$(eval $(call keyed_stage,synth,$(SYNTH_KEY)))
$(eval $(call keyed_stage,floorplan,$(FLOORPLAN_KEY)))
$(eval $(call keyed_stage,place,$(PLACE_KEY)))
$(eval $(call keyed_stage,report,$(REPORT_KEY)))
$(eval $(call keyed_stage,cts,$(CTS_KEY)))
$(eval $(call keyed_stage,route,$(ROUTE_KEY)))
$(eval $(call keyed_stage,eco,$(ECO_KEY)))
$(eval $(call keyed_stage,finish,$(FINISH_KEY)))
$(eval $(call keyed_stage,final_report,$(FINAL_REPORT_KEY)))
$(eval $(call keyed_stage,abstract,$(ABSTRACT_KEY)))

# Synthesis
$(call stage_stamp,synth):
	@mkdir -p $(LANE_BUILD)/synth $(LANE_STAMPS)
	@echo "synthesis of cpr_lane, key $(SYNTH_KEY)"
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(LANE_BUILD)/synth LANE_TOP=cpr_lane \
	  LANE_COLUMNS=$(LANE_COLUMNS) LANE_RTL='$(LANE_RTL)' LANE_SDC=$(LANE_SDC) \
	  LANE_THREADS=$(LANE_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  timeout $(LANE_STAGE_LIMIT) $(GATESYN) tools/synth_lane.tcl > $(LANE_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/synth/synth.log; exit 1)
	@grep -E "FLOW-04[0-6]" $(LANE_BUILD)/synth/synth.log || true
	$(PYTHON) scripts/slvt_share.py $(LANE_BUILD)/synth/cpr_lane.v
	echo $(SYNTH_KEY) > $@

# Floorplan: outline, pins, macros, bands, taps, grid and scan flops
$(call stage_stamp,floorplan): | $(call stage_stamp,synth)
	@echo "floorplan of cpr_lane, key $(FLOORPLAN_KEY)"
	rm -f $@ $(call stage_stamp,place) $(call stage_stamp,report)
	mkdir -p $(ORFS_RESULTS)
	cp $(LANE_BUILD)/synth/cpr_lane.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(LANE_FLOW)/outline.py \
	  $(LANE_BUILD)/synth/cpr_lane.v > $(LANE_BUILD)/outline.txt
	timeout $(LANE_STAGE_LIMIT) $(ORFS) DIE_AREA="$$(sed -n 1p $(LANE_BUILD)/outline.txt)" \
	  CORE_AREA="$$(sed -n 2p $(LANE_BUILD)/outline.txt)" do-1_synth do-floorplan
	echo $(FLOORPLAN_KEY) > $@

# Placement, scan stitching and repair
$(call stage_stamp,place): | $(call stage_stamp,floorplan)
	@echo "placement of cpr_lane, key $(PLACE_KEY)"
	rm -f $@ $(call stage_stamp,report)
	timeout $(LANE_STAGE_LIMIT) $(ORFS) DIE_AREA="$$(sed -n 1p $(LANE_BUILD)/outline.txt)" \
	  CORE_AREA="$$(sed -n 2p $(LANE_BUILD)/outline.txt)" do-place
	echo $(PLACE_KEY) > $@

# Placed layout as DEF, and timing of each mode at the slow corner
$(call stage_stamp,report): | $(call stage_stamp,place)
	@echo "reports of cpr_lane, key $(REPORT_KEY)"
	mkdir -p $(LANE_BUILD)/timing
	RESULTS_DIR=$(ORFS_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) DEF_OUT=$(abspath $(LANE_PLACED_DEF)) \
	  SUMMARY_OUT=$(abspath $(LANE_BUILD)/timing/summary.txt) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/write_def.tcl > $(LANE_BUILD)/timing/write_def.log 2>&1
	for stage in 3_3_place_gp 3_place; do \
	  for mode in func capture mbist shift; do \
	    SIGNOFF_MODE=$$mode LANE_STAGE=$$stage RESULTS_DIR=$(ORFS_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      LANE_SDC=$(abspath $(LANE_SDC)) REPORT_OUT=$(abspath $(LANE_BUILD)/timing/$$stage.$$mode.txt) \
	      $(LAYPNR) -threads 1 -exit $(LANE_FLOW)/report_timing.tcl \
	      > $(LANE_BUILD)/timing/$$stage.$$mode.log 2>&1 & \
	  done; \
	  wait; \
	done
	$(PYTHON) $(LANE_FLOW)/record_run.py --run $(LANE_RUN) --state $(PLACE_KEY) \
	  --timing $(LANE_BUILD)/timing --logs $(ORFS_LOGS) --runs runs
	echo $(REPORT_KEY) > $@

# Clock tree, with timing repair against the built tree
LANE_FINAL := $(LANE_BUILD)/final
ORFS_OUTLINE = DIE_AREA="$$(sed -n 1p $(LANE_BUILD)/outline.txt)" CORE_AREA="$$(sed -n 2p $(LANE_BUILD)/outline.txt)"

$(call stage_stamp,cts): | $(call stage_stamp,report)
	@echo "clock tree of cpr_lane, key $(CTS_KEY)"
	rm -f $@ $(call stage_stamp,route) $(call stage_stamp,finish)
	timeout $(LANE_STAGE_LIMIT) $(ORFS) $(ORFS_OUTLINE) do-cts
	echo $(CTS_KEY) > $@

# Global and detailed routing, with antenna repair
$(call stage_stamp,route): | $(call stage_stamp,cts)
	@echo "routing of cpr_lane, key $(ROUTE_KEY)"
	rm -f $@ $(call stage_stamp,eco)
	timeout $(LANE_STAGE_LIMIT) $(ORFS) $(ORFS_OUTLINE) do-5_1_grt do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_routed.odb
	echo $(ROUTE_KEY) > $@

# Routed repair of the last misses, then fillers
$(call stage_stamp,eco): | $(call stage_stamp,route)
	@echo "routed repair of cpr_lane, key $(ECO_KEY)"
	rm -f $@ $(call stage_stamp,finish) $(ORFS_RESULTS)/5_2_route.odb
	timeout $(LANE_STAGE_LIMIT) $(ORFS) $(ORFS_OUTLINE) RUN_SCRIPT=$(abspath tools/eco_lane.tcl) \
	  RUN_LOG_NAME_STEM=5_2_eco run
	test -f $(ORFS_RESULTS)/5_2_route.odb || (echo "eco: no repaired database"; exit 1)
	timeout $(LANE_STAGE_LIMIT) $(ORFS) $(ORFS_OUTLINE) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $(ECO_KEY) > $@

# Fill, final report and GDS, then the hand-off files
$(call stage_stamp,finish): | $(call stage_stamp,eco)
	@echo "finishing of cpr_lane, key $(FINISH_KEY)"
	rm -f $@
	timeout $(LANE_STAGE_LIMIT) $(ORFS) $(ORFS_OUTLINE) do-finish do-gds
	mkdir -p $(LANE_FINAL)
	RESULTS_DIR=$(ORFS_RESULTS) FINAL_DIR=$(abspath $(LANE_FINAL)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/write_final.tcl > $(LANE_FINAL)/write_final.log 2>&1 \
	  || (tail -20 $(LANE_FINAL)/write_final.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $(LANE_FINAL)/cpr_lane.gds
	echo $(FINISH_KEY) > $@

# Routed timing of each mode at both corners, with the flow's parasitics
# The static timer reads them as sign-off does, one corner a session.
STA ?= sta
$(call stage_stamp,final_report): | $(call stage_stamp,finish)
	@echo "routed reports of cpr_lane, key $(FINAL_REPORT_KEY)"
	mkdir -p $(LANE_BUILD)/timing
	for corner in SS FF; do \
	  for mode in func capture mbist shift; do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      ROUTED_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib ROUTED_TOP=cpr_lane \
	      ROUTED_NETLIST=$(abspath $(LANE_FINAL))/cpr_lane.v ROUTED_SPEF=$(abspath $(LANE_FINAL))/cpr_lane.spef \
	      ROUTED_SDC=$(abspath $(LANE_SDC)) REPORT_OUT=$(abspath $(LANE_BUILD)/timing/6_final.$$mode.$$corner.txt) \
	      $(STA) -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(LANE_BUILD)/timing/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	echo $(FINAL_REPORT_KEY) > $@

# Views for the top: abstract LEF and a timing view at each corner
# The views' constraints leave out set_driving_cell, which the timing model
# would count into every arc through the clock port. Shift mode holds no pin
# by case analysis and cuts no path, so every port gets its checks and arcs,
# whose values do not depend on the period.
LANE_ABSTRACT := $(LANE_BUILD)/abstract
LANE_CORNERS := SS TT FF

$(call stage_stamp,abstract): | $(call stage_stamp,finish)
	@echo "views of cpr_lane, key $(ABSTRACT_KEY)"
	rm -f $@
	mkdir -p $(LANE_ABSTRACT)
	grep -v '^set_driving_cell' $(LANE_SDC) > $(LANE_ABSTRACT)/views.sdc
	RESULTS_DIR=$(ORFS_RESULTS) ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT)) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lef.tcl > $(LANE_ABSTRACT)/lef.log 2>&1 \
	  || (tail -20 $(LANE_ABSTRACT)/lef.log; exit 1)
	$(PYTHON) scripts/lane_edge_obstructions.py $(LANE_FINAL)/cpr_lane.def $(LANE_ABSTRACT)/cpr_lane.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	for corner in $(LANE_CORNERS); do \
	  echo "timing view of cpr_lane at $$corner"; \
	  SIGNOFF_MODE=shift LANE_CORNER=$$corner RESULTS_DIR=$(ORFS_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEWS_SDC=$(abspath $(LANE_ABSTRACT)/views.sdc) LANE_SPEF=$(abspath $(LANE_FINAL))/cpr_lane.spef LIB_OUT=$(abspath $(LANE_ABSTRACT))/cpr_lane_$$corner.lib \
	    $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lib.tcl > $(LANE_ABSTRACT)/$$corner.log 2>&1 \
	    || { tail -20 $(LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_lane_views.py $(LANE_FINAL)/cpr_lane.def $(LANE_ABSTRACT)
	echo $(ABSTRACT_KEY) > $@

# Routed lane against slack, router markers and constraint gaps
.PHONY: check-routed-lane
check-routed-lane: $(call stage_stamp,final_report)
	$(PYTHON) scripts/check_routed.py --level cpr_lane \
	  --timing $(foreach corner,SS FF,$(foreach mode,func capture mbist shift,$(LANE_BUILD)/timing/6_final.$(mode).$(corner).txt)) \
	  --drc $(ORFS_WORK)/reports/asap7/cpr_lane/base/5_2_eco_markers.txt --pending signoff/pending

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane finish-lane report-lane abstract-lane early-lane check-floorplan picture-lane slvt
synth-lane: $(call stage_stamp,synth)
floorplan-lane: $(call stage_stamp,floorplan)
place-lane: $(call stage_stamp,report)
cts-lane: $(call stage_stamp,cts)
route-lane: $(call stage_stamp,route)
eco-lane: $(call stage_stamp,eco)
finish-lane: $(call stage_stamp,finish)
report-lane: $(call stage_stamp,final_report)
abstract-lane: $(call stage_stamp,abstract)

early-lane: place-lane
	$(SIGNOFF) run signoff/cpr_lane.toml --early $(LANE_PLACED_DEF)

check-floorplan: place-lane
	$(PYTHON) scripts/check_floorplan.py $(LANE_PLACED_DEF) --config $(LANE_FLOW)/floorplan.mk \
	  --config $(LANE_FLOW)/place.mk --config $(LANE_FLOW)/config.mk --config $(LANE_FLOW)/check.mk \
	  --platform $(PLATFORM_DIR) --netlist $(LANE_BUILD)/synth/cpr_lane.v

# Picture of the routed lane, drawn by the open tools
# The renderer writes full colour, and cells at this scale make noise that
# compresses badly, so the picture is rewritten with a small palette.
LANE_PICTURE := doc/images/cpr_lane.png
LANE_PICTURE_WIDTH ?= 1200

picture-lane: $(call stage_stamp,finish)
	mkdir -p $(dir $(LANE_PICTURE)) $(LANE_BUILD)/picture
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_DEF=$(abspath $(LANE_FINAL))/cpr_lane.def PICTURE_WIDTH=$(LANE_PICTURE_WIDTH) \
	  PICTURE_OUT=$(abspath $(LANE_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(LANE_FLOW)/picture.tcl < /dev/null > $(LANE_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(LANE_BUILD)/picture/picture.log; exit 1)
	$(PYTHON) scripts/palette_png.py $(LANE_PICTURE)
	@ls -l $(LANE_PICTURE)

slvt: place-lane
	$(PYTHON) scripts/slvt_share.py $(LANE_BUILD)/synth/cpr_lane.v $(LANE_PLACED_DEF)
