# Release 1.1 ECO on the lane: a designed clock tree on the released placement
#
# The stages run the stock flow on laypnr with the lane's own settings and
# the ECO's clock tree hooks (eco/cpr_lane/config.mk), in a build folder of
# their own. The start is the released lane's placed and scan-stitched
# database, which the lane's own stages rebuild.

ECO_LANE_BUILD ?= build/cpr_lane_eco
ECO_LANE_STAMPS := $(ECO_LANE_BUILD)/stamps
ECO_LANE_DIR := eco/cpr_lane
ECO_LANE_WORK := $(abspath $(ECO_LANE_BUILD)/orfs)
ECO_LANE_RESULTS := $(ECO_LANE_WORK)/results/asap7/cpr_lane/base
ECO_LANE_REPORTS := $(ECO_LANE_WORK)/reports/asap7/cpr_lane/base
ECO_PNR_OPTIONS := $(abspath tools/laypnr_eco_options.tcl)
ECO_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(ECO_LANE_DIR)/config.mk) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(ECO_LANE_WORK) FLOW_VARIANT=base $(ORFS_SETTINGS) ECO_OPTIONS=$(ECO_PNR_OPTIONS)
ECO_LANE_OUTLINE = DIE_AREA="$$(sed -n 1p $(ECO_LANE_BUILD)/outline.txt)" CORE_AREA="$$(sed -n 2p $(ECO_LANE_BUILD)/outline.txt)"

# Stage keys: the released placement's key, then each stage's own inputs
ECO_LANE_START_KEY := $(call hash_text,$(PLACE_KEY) eco-start)
ECO_LANE_CTS_KEY := $(call hash_text,$(ECO_LANE_START_KEY) $(call hash_files,tools/laypnr_eco_options.tcl $(ECO_LANE_DIR)/config.mk $(ECO_LANE_DIR)/clock_tree.tcl $(ECO_LANE_DIR)/tap_balance.tcl $(ECO_LANE_DIR)/hold_placement.tcl $(ECO_LANE_DIR)/cts_post.tcl $(LANE_FLOW)/route.mk $(LANE_FLOW)/config.mk))
ECO_LANE_PLACED_KEY := $(call hash_text,$(ECO_LANE_CTS_KEY) $(call hash_files,$(ECO_LANE_DIR)/placed_timing.tcl eco/clock_report.tcl eco/clock_report.py))

eco_stamp = $(ECO_LANE_STAMPS)/$(1).key
define eco_keyed_stage
ifneq ($$(shell cat $$(call eco_stamp,$(1)) 2>/dev/null),$(2))
.PHONY: $$(call eco_stamp,$(1))
endif
endef
$(eval $(call eco_keyed_stage,start,$(ECO_LANE_START_KEY)))
$(eval $(call eco_keyed_stage,cts,$(ECO_LANE_CTS_KEY)))
$(eval $(call eco_keyed_stage,placed,$(ECO_LANE_PLACED_KEY)))

# Start: a copy of the released lane's placed database
$(call eco_stamp,start): | $(call stage_stamp,report)
	@echo "eco-lane: start from the released placement, key $(ECO_LANE_START_KEY)"
	rm -rf $(ECO_LANE_WORK) $(ECO_LANE_STAMPS)
	mkdir -p $(ECO_LANE_RESULTS) $(ECO_LANE_STAMPS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/1_synth.sdc \
	  $(ORFS_RESULTS)/2_floorplan.sdc $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(ECO_LANE_RESULTS)/
	cp $(LANE_BUILD)/outline.txt $(ECO_LANE_BUILD)/outline.txt
	echo $(ECO_LANE_START_KEY) > $@

# The start as DEF, which sign-off's frozen check reads
ECO_LANE_START_DEF := $(ECO_LANE_BUILD)/start.def
$(ECO_LANE_START_DEF): | $(call eco_stamp,start)
	TOP_ODB=$(ECO_LANE_RESULTS)/3_place.odb TOP_DEF=$(abspath $@) \
	  $(LAYPNR) -threads $(LANE_THREADS) -no_splash -exit flow/cpr_top/write_def.tcl > $(ECO_LANE_BUILD)/start_def.log 2>&1

# The designed tree, its tap balance and timing repair
$(call eco_stamp,cts): | $(call eco_stamp,start)
	@echo "eco-lane: clock tree, key $(ECO_LANE_CTS_KEY)"
	rm -f $@ $(ECO_LANE_RESULTS)/4_*
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) do-cts
	echo $(ECO_LANE_CTS_KEY) > $@

# The placed lane with its tree: clock arrivals and each mode's timing at SS and FF
ECO_LANE_PLACED := $(ECO_LANE_BUILD)/placed
eco_lane_liberty = $(call flat_cells,$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ECO_LANE_LIBERTY_SS := $(call eco_lane_liberty,SS)
ECO_LANE_LIBERTY_FF := $(call eco_lane_liberty,FF)
$(call eco_stamp,placed): | $(call eco_stamp,cts)
	@echo "eco-lane: placed tree reports, key $(ECO_LANE_PLACED_KEY)"
	mkdir -p $(ECO_LANE_PLACED)
	for corner in SS FF; do \
	  SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DB=$(ECO_LANE_RESULTS)/4_cts.odb \
	    REPORT_LIBERTY="$$(if [ $$corner = SS ]; then echo '$(ECO_LANE_LIBERTY_SS)'; else echo '$(ECO_LANE_LIBERTY_FF)'; fi)" REPORT_SPEF= REPORT_CLOCK_LAYER=M5 \
	    REPORT_SDC=$(abspath $(LANE_SDC)) REPORT_CLOCK=core_clk REPORT_OUT=$(abspath $(ECO_LANE_PLACED))/clock_$$corner.tsv \
	    $(LAYPNR) -threads 2 -no_splash -exit eco/clock_report.tcl > $(ECO_LANE_PLACED)/clock_$$corner.log 2>&1 & \
	  for mode in func capture mbist shift; do \
	    SIGNOFF_MODE=$$mode LANE_CORNER=$$corner LANE_STAGE=4_cts RESULTS_DIR=$(ECO_LANE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	      LANE_CLOCK_WIRE_LAYER=M5 LANE_SDC=$(abspath $(LANE_SDC)) REPORT_OUT=$(abspath $(ECO_LANE_PLACED))/timing.$$mode.$$corner.txt \
	      $(LAYPNR) -threads 1 -no_splash -exit $(ECO_LANE_DIR)/placed_timing.tcl \
	      > $(ECO_LANE_PLACED)/timing.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	$(PYTHON) eco/clock_report.py --slow $(ECO_LANE_PLACED)/clock_SS.tsv --fast $(ECO_LANE_PLACED)/clock_FF.tsv \
	  --width 220.752 --height 136 --regions 4x2 > $(ECO_LANE_PLACED)/clock.txt
	grep -h "^setup_wns\|^hold_wns\|^mode\|^corner" $(ECO_LANE_PLACED)/timing.*.txt | paste - - - - - | sed 's/stage 4_cts//'
	echo $(ECO_LANE_PLACED_KEY) > $@

.PHONY: eco-lane-start eco-lane-cts eco-lane-placed
eco-lane-start: $(call eco_stamp,start)
eco-lane-cts: $(call eco_stamp,cts)
eco-lane-placed: $(call eco_stamp,placed)

# Global and detailed routing, with antenna repair
ECO_LANE_ROUTE_KEY := $(call hash_text,$(ECO_LANE_CTS_KEY) $(call hash_files,$(ECO_LANE_DIR)/global_route_pre.tcl $(ECO_LANE_DIR)/global_route_post.tcl $(LANE_FLOW)/global_route_pre.tcl $(LANE_FLOW)/detail_route_pre.tcl))
ECO_LANE_REPAIR_KEY := $(call hash_text,$(ECO_LANE_ROUTE_KEY) $(call hash_files,tools/eco_lane_setup.tcl tools/eco_lane_hold.tcl $(ECO_LANE_DIR)/vt_setup.tcl $(ECO_LANE_DIR)/routed_balance.tcl $(ECO_LANE_DIR)/route.mk))
ECO_LANE_FINISH_KEY := $(call hash_text,$(ECO_LANE_REPAIR_KEY) $(call hash_files,$(LANE_FLOW)/write_final.tcl))
ECO_LANE_REPORT_KEY := $(call hash_text,$(ECO_LANE_FINISH_KEY) $(call hash_files,flow/routed_timing.tcl))
ECO_LANE_ABSTRACT_KEY := $(call hash_text,$(ECO_LANE_FINISH_KEY) $(call hash_files,$(LANE_FLOW)/abstract_lef.tcl $(LANE_FLOW)/abstract_lib.tcl scripts/lane_edge_obstructions.py scripts/check_lane_views.py))
$(eval $(call eco_keyed_stage,route,$(ECO_LANE_ROUTE_KEY)))
$(eval $(call eco_keyed_stage,repair,$(ECO_LANE_REPAIR_KEY)))
$(eval $(call eco_keyed_stage,finish,$(ECO_LANE_FINISH_KEY)))
$(eval $(call eco_keyed_stage,report,$(ECO_LANE_REPORT_KEY)))
$(eval $(call eco_keyed_stage,abstract,$(ECO_LANE_ABSTRACT_KEY)))

$(call eco_stamp,route): | $(call eco_stamp,cts)
	@echo "eco-lane: routing, key $(ECO_LANE_ROUTE_KEY)"
	rm -f $@ $(call eco_stamp,repair)
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) do-5_1_grt do-5_2_route
	cp $(ECO_LANE_RESULTS)/5_2_route.odb $(ECO_LANE_RESULTS)/5_2_route_routed.odb
	echo $(ECO_LANE_ROUTE_KEY) > $@

# Leaves brought to their median on extracted wires, routed repair of the
# last misses, threshold swaps for setup, then fillers
$(call eco_stamp,repair): | $(call eco_stamp,route)
	@echo "eco-lane: routed repair, key $(ECO_LANE_REPAIR_KEY)"
	rm -f $@ $(call eco_stamp,finish) $(ECO_LANE_RESULTS)/5_2_route.odb $(ECO_LANE_RESULTS)/5_2_route_balanced.odb
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) RUN_SCRIPT=$(abspath $(ECO_LANE_DIR)/routed_balance.tcl) \
	  RUN_LOG_NAME_STEM=5_2_balance run
	test -f $(ECO_LANE_RESULTS)/5_2_route_balanced.odb || (echo "eco-lane: no balanced database"; exit 1)
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) LANE_ECO_FROM=5_2_route_balanced.odb \
	  RUN_SCRIPT=$(abspath tools/eco_lane_setup.tcl) RUN_LOG_NAME_STEM=5_2_eco run
	test -f $(ECO_LANE_RESULTS)/5_2_route.odb || (echo "eco-lane: no repaired database"; exit 1)
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) RUN_SCRIPT=$(abspath tools/eco_lane_hold.tcl) \
	  RUN_LOG_NAME_STEM=5_2_eco_hold run
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) RUN_SCRIPT=$(abspath $(ECO_LANE_DIR)/vt_setup.tcl) \
	  RUN_LOG_NAME_STEM=5_2_eco_vt run
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $(ECO_LANE_REPAIR_KEY) > $@

# Fill, final report and GDS, then the hand-off files
ECO_LANE_FINAL := $(ECO_LANE_BUILD)/final
$(call eco_stamp,finish): | $(call eco_stamp,repair)
	@echo "eco-lane: finishing, key $(ECO_LANE_FINISH_KEY)"
	rm -f $@
	timeout $(LANE_STAGE_LIMIT) $(ECO_LANE_ORFS) $(ECO_LANE_OUTLINE) do-finish do-gds
	mkdir -p $(ECO_LANE_FINAL)
	RESULTS_DIR=$(ECO_LANE_RESULTS) FINAL_DIR=$(abspath $(ECO_LANE_FINAL)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/write_final.tcl > $(ECO_LANE_FINAL)/write_final.log 2>&1 \
	  || (tail -20 $(ECO_LANE_FINAL)/write_final.log; exit 1)
	cp $(ECO_LANE_RESULTS)/6_final.gds $(ECO_LANE_FINAL)/cpr_lane.gds
	echo $(ECO_LANE_FINISH_KEY) > $@

# Routed timing of each mode at both corners, one corner a session
ECO_LANE_TIMING := $(ECO_LANE_BUILD)/timing
$(call eco_stamp,report): | $(call eco_stamp,finish)
	@echo "eco-lane: routed reports, key $(ECO_LANE_REPORT_KEY)"
	mkdir -p $(ECO_LANE_TIMING)
	for corner in SS FF; do \
	  for mode in func capture mbist shift; do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      ROUTED_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib ROUTED_TOP=cpr_lane \
	      ROUTED_NETLIST=$(abspath $(ECO_LANE_FINAL))/cpr_lane.v ROUTED_SPEF=$(abspath $(ECO_LANE_FINAL))/cpr_lane.spef \
	      ROUTED_SDC=$(abspath $(LANE_SDC)) REPORT_OUT=$(abspath $(ECO_LANE_TIMING))/6_final.$$mode.$$corner.txt \
	      $(STA) -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(ECO_LANE_TIMING)/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	echo $(ECO_LANE_REPORT_KEY) > $@

# Views for the top: abstract LEF and a timing view at each corner, each in a
# session of its own, from constraints without the port's driving cell
ECO_LANE_ABSTRACT := $(ECO_LANE_BUILD)/abstract
$(call eco_stamp,abstract): | $(call eco_stamp,finish)
	@echo "eco-lane: views, key $(ECO_LANE_ABSTRACT_KEY)"
	rm -f $@
	mkdir -p $(ECO_LANE_ABSTRACT)
	grep -v '^set_driving_cell' $(LANE_SDC) > $(ECO_LANE_ABSTRACT)/views.sdc
	RESULTS_DIR=$(ECO_LANE_RESULTS) ABSTRACT_DIR=$(abspath $(ECO_LANE_ABSTRACT)) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lef.tcl > $(ECO_LANE_ABSTRACT)/lef.log 2>&1 \
	  || (tail -20 $(ECO_LANE_ABSTRACT)/lef.log; exit 1)
	$(PYTHON) scripts/lane_edge_obstructions.py $(ECO_LANE_FINAL)/cpr_lane.def $(ECO_LANE_ABSTRACT)/cpr_lane.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	for corner in $(LANE_CORNERS); do \
	  echo "timing view of the lane ECO at $$corner"; \
	  SIGNOFF_MODE=shift LANE_CORNER=$$corner RESULTS_DIR=$(ECO_LANE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEWS_SDC=$(abspath $(ECO_LANE_ABSTRACT)/views.sdc) LANE_SPEF=$(abspath $(ECO_LANE_FINAL))/cpr_lane.spef LIB_OUT=$(abspath $(ECO_LANE_ABSTRACT))/cpr_lane_$$corner.lib \
	    $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lib.tcl > $(ECO_LANE_ABSTRACT)/$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_lane_views.py $(ECO_LANE_FINAL)/cpr_lane.def $(ECO_LANE_ABSTRACT)
	echo $(ECO_LANE_ABSTRACT_KEY) > $@

# Routed lane ECO against slack, router markers and constraint gaps
.PHONY: eco-lane-route eco-lane-finish eco-lane-report eco-lane-abstract check-routed-lane-eco eco-lane-start-def
eco-lane-start-def: $(ECO_LANE_START_DEF)
eco-lane-route: $(call eco_stamp,route)
eco-lane-finish: $(call eco_stamp,finish)
eco-lane-report: $(call eco_stamp,report)
eco-lane-abstract: $(call eco_stamp,abstract)
check-routed-lane-eco: $(call eco_stamp,report)
	$(PYTHON) scripts/check_routed.py --level cpr_lane_eco \
	  --timing $(foreach corner,SS FF,$(foreach mode,func capture mbist shift,$(ECO_LANE_TIMING)/6_final.$(mode).$(corner).txt)) \
	  --drc $(ECO_LANE_REPORTS)/5_2_eco_markers.txt --pending signoff/pending

# Clock survey of routed builds: each cell of the core clock's tree at SS and
# FF, for the lane and the top alone and for the flat design
SURVEY_OUT ?= build/clock_survey
SURVEY_LANE_DB ?= $(ORFS_RESULTS)/6_final.odb
SURVEY_LANE_NETLIST ?= $(LANE_BUILD)/final/cpr_lane.v
SURVEY_LANE_PARASITICS ?= build/signoff/cpr_lane/parasitics
SURVEY_TOP_DB ?= build/cpr_top/flow/results/asap7/cpr_top/base/6_final.odb
SURVEY_TOP_NETLIST ?= build/cpr_top/final/cpr_top.v
SURVEY_TOP_PARASITICS ?= build/signoff/cpr_top/parasitics
SURVEY_LANE_VIEWS ?= $(LANE_BUILD)/abstract
SURVEY_TOP_MACROS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: clock-survey
clock-survey:
	mkdir -p $(SURVEY_OUT)
	for corner in SS FF; do \
	  libs="$$(if [ $$corner = SS ]; then echo '$(ECO_LANE_LIBERTY_SS)'; else echo '$(ECO_LANE_LIBERTY_FF)'; fi)"; \
	  SIGNOFF_MODE=func REPORT_DB=$(SURVEY_LANE_DB) REPORT_LIBERTY="$$libs" \
	    REPORT_SPEF=$(SURVEY_LANE_PARASITICS)/$$corner.spef REPORT_SDC=$(LANE_SDC) REPORT_CLOCK=core_clk \
	    REPORT_OUT=$(SURVEY_OUT)/lane_$$corner.tsv \
	    $(LAYPNR) -threads 2 -no_splash -exit eco/clock_report.tcl > $(SURVEY_OUT)/lane_$$corner.log 2>&1 & \
	  SIGNOFF_MODE=func REPORT_DB=$(SURVEY_TOP_DB) REPORT_LIBERTY="$$libs $(SURVEY_TOP_MACROS) $(SURVEY_LANE_VIEWS)/cpr_lane_$$corner.lib" \
	    REPORT_SPEF=$(SURVEY_TOP_PARASITICS)/$$corner.spef REPORT_SDC=constraints/cpr_top.sdc REPORT_CLOCK=core_clk \
	    REPORT_OUT=$(SURVEY_OUT)/top_$$corner.tsv \
	    $(LAYPNR) -threads 2 -no_splash -exit eco/clock_report.tcl > $(SURVEY_OUT)/top_$$corner.log 2>&1 & \
	  SIGNOFF_MODE=func REPORT_NETLISTS="$(SURVEY_LANE_NETLIST) $(SURVEY_TOP_NETLIST)" REPORT_TOP=cpr_top \
	    REPORT_LIBERTY="$$libs $(SURVEY_TOP_MACROS)" REPORT_SPEF=$(SURVEY_TOP_PARASITICS)/$$corner.spef \
	    REPORT_BLOCK_SPEFS="$(foreach lane,$(FLAT_LANES),$(lane) $(SURVEY_LANE_PARASITICS)/$$corner.spef)" \
	    REPORT_SDC=constraints/cpr_top.sdc REPORT_CLOCK=core_clk REPORT_OUT=$(SURVEY_OUT)/flat_$$corner.tsv \
	    $(LAYPNR) -threads 4 -no_splash -exit eco/clock_report.tcl > $(SURVEY_OUT)/flat_$$corner.log 2>&1 & \
	done; \
	wait
	$(PYTHON) eco/clock_report.py --slow $(SURVEY_OUT)/lane_SS.tsv --fast $(SURVEY_OUT)/lane_FF.tsv \
	  --width 220.752 --height 136 --regions 4x2 > $(SURVEY_OUT)/lane.txt
	$(PYTHON) eco/clock_report.py --slow $(SURVEY_OUT)/top_SS.tsv --fast $(SURVEY_OUT)/top_FF.tsv \
	  --width 541.504 --height 300 --regions 3x3 --group-prefix clock_top_tap_ > $(SURVEY_OUT)/top.txt
	$(PYTHON) eco/clock_report.py --slow $(SURVEY_OUT)/flat_SS.tsv --fast $(SURVEY_OUT)/flat_FF.tsv \
	  --width 1 --height 1 --regions 1x1 --group-prefix clock_top_tap_ --flat > $(SURVEY_OUT)/flat.txt
	@tail -3 $(SURVEY_OUT)/flat.txt

# Release 1.1 ECO on the top: the released placement with the lane ECO's views
#
# The top's own flow settings and clock hooks run again from the clock tree
# on, in a build folder of their own, so that the balance step meets the new
# lane insertion that the views give.
ECO_TOP_BUILD ?= $(abspath build/cpr_top_eco)
ECO_TOP_STAMPS := $(ECO_TOP_BUILD)/stamps
ECO_TOP_WORK := $(ECO_TOP_BUILD)/flow
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/cpr_top/base
ECO_TOP_VIEWS := $(abspath $(ECO_LANE_ABSTRACT))
ECO_TOP_LANE_GDS := $(abspath $(ECO_LANE_FINAL))/cpr_lane.gds
ECO_TOP_DIR := eco/cpr_top
ECO_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(ECO_TOP_DIR)/config.mk) WORK_HOME=$(ECO_TOP_WORK) $(TOP_FLOW_TOOLS) \
  SKIP_REPORT_METRICS=1 DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_BUILD_DIR=$(ECO_TOP_BUILD) ECO_OPTIONS=$(ECO_PNR_OPTIONS) \
  TOP_LANE_VIEWS=$(ECO_TOP_VIEWS) TOP_LANE_GDS=$(ECO_TOP_LANE_GDS) ECO_HOLD_PLACEMENT=$(abspath $(ECO_LANE_DIR)/hold_placement.tcl)

eco_top_stamp = $(ECO_TOP_STAMPS)/$(1).key
ECO_TOP_VIEW_KEY = $(call hash_files,$(ECO_TOP_VIEWS)/cpr_lane.lef $(ECO_TOP_VIEWS)/cpr_lane_SS.lib $(ECO_TOP_VIEWS)/cpr_lane_FF.lib)
ECO_TOP_START_KEY := $(call hash_text,$(TOP_PLACE_KEY) eco-start)
ECO_TOP_CTS_KEY = $(call hash_text,$(ECO_TOP_START_KEY) $(ECO_TOP_VIEW_KEY) $(call hash_files,tools/laypnr_eco_options.tcl $(ECO_TOP_DIR)/config.mk $(wildcard $(ECO_TOP_DIR)/*.tcl) $(ECO_LANE_DIR)/hold_placement.tcl $(TOP_CTS_INPUTS)))
ECO_TOP_ROUTE_KEY = $(call hash_text,$(ECO_TOP_CTS_KEY))
ECO_TOP_REPAIR_KEY = $(call hash_text,$(ECO_TOP_ROUTE_KEY) $(call hash_files,tools/eco_top_setup.tcl $(ECO_TOP_DIR)/config.mk $(ECO_TOP_DIR)/routed_balance.tcl $(ECO_TOP_DIR)/clock_balance.tcl eco/via_resistance.tcl $(ECO_TOP_DIR)/extract.tcl))
ECO_TOP_FINISH_KEY = $(call hash_text,$(ECO_TOP_REPAIR_KEY) $(call hash_files,$(TOP_FINISH_INPUTS) $(ECO_TOP_LANE_GDS)))
define eco_top_keyed_stage
ifneq ($$(shell cat $$(call eco_top_stamp,$(1)) 2>/dev/null),$(2))
.PHONY: $$(call eco_top_stamp,$(1))
endif
endef
$(eval $(call eco_top_keyed_stage,start,$(ECO_TOP_START_KEY)))
$(eval $(call eco_top_keyed_stage,cts,$(ECO_TOP_CTS_KEY)))
$(eval $(call eco_top_keyed_stage,route,$(ECO_TOP_ROUTE_KEY)))
$(eval $(call eco_top_keyed_stage,repair,$(ECO_TOP_REPAIR_KEY)))
$(eval $(call eco_top_keyed_stage,finish,$(ECO_TOP_FINISH_KEY)))

# Start: a copy of the released top's placed database
$(call eco_top_stamp,start): | $(call top_stamp,place)
	@echo "eco-top: start from the released placement, key $(ECO_TOP_START_KEY)"
	rm -rf $(ECO_TOP_WORK) $(ECO_TOP_STAMPS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_STAMPS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/1_synth.sdc \
	  $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(ECO_TOP_RESULTS)/
	cp $(TOP_BUILD_DIR)/outline.txt $(ECO_TOP_BUILD)/outline.txt
	echo $(ECO_TOP_START_KEY) > $@

# The start as DEF, which sign-off's frozen check reads
ECO_TOP_START_DEF := $(ECO_TOP_BUILD)/start.def
$(ECO_TOP_START_DEF): | $(call eco_top_stamp,start)
	TOP_ODB=$(ECO_TOP_RESULTS)/3_place.odb TOP_DEF=$@ \
	  $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_def.tcl > $(ECO_TOP_BUILD)/start_def.log 2>&1

# The clock tree against the lane ECO's views, the balance and timing repair
$(call eco_top_stamp,cts): | $(call eco_top_stamp,start) $(call eco_stamp,abstract)
	@echo "eco-top: clock tree, key $(ECO_TOP_CTS_KEY)"
	rm -f $@ $(ECO_TOP_RESULTS)/4_*
	$(ECO_TOP_FLOW) do-cts
	echo $(ECO_TOP_CTS_KEY) > $@

$(call eco_top_stamp,route): | $(call eco_top_stamp,cts)
	@echo "eco-top: routing, key $(ECO_TOP_ROUTE_KEY)"
	rm -f $@ $(call eco_top_stamp,repair)
	$(ECO_TOP_FLOW) do-5_1_grt do-5_2_route
	cp $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_2_route_routed.odb
	echo $(ECO_TOP_ROUTE_KEY) > $@

# The taps brought to the lanes on extracted wires, routed repair in the
# flow's mode and then in capture mode, then fillers
$(call eco_top_stamp,repair): | $(call eco_top_stamp,route)
	@echo "eco-top: routed repair, key $(ECO_TOP_REPAIR_KEY)"
	rm -f $@ $(call eco_top_stamp,finish) $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_2_route_balanced.odb
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(abspath $(ECO_TOP_DIR)/routed_balance.tcl) RUN_LOG_NAME_STEM=5_2_balance run
	test -f $(ECO_TOP_RESULTS)/5_2_route_balanced.odb || (echo "eco-top: no balanced database"; exit 1)
	$(ECO_TOP_FLOW) TOP_ECO_FROM=5_2_route_balanced.odb RUN_SCRIPT=$(abspath tools/eco_top_setup.tcl) RUN_LOG_NAME_STEM=5_2_eco run
	test -f $(ECO_TOP_RESULTS)/5_2_route.odb || (echo "eco-top: no repaired database"; exit 1)
	mv $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_2_route_flow.odb
	$(ECO_TOP_FLOW) SIGNOFF_MODE=capture TOP_ECO_FROM=5_2_route_flow.odb \
	  RUN_SCRIPT=$(abspath tools/eco_top_setup.tcl) RUN_LOG_NAME_STEM=5_2_eco_capture run
	test -f $(ECO_TOP_RESULTS)/5_2_route.odb || (echo "eco-top: no repaired database in capture mode"; exit 1)
	$(ECO_TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	echo $(ECO_TOP_REPAIR_KEY) > $@

# Fill, final report, merged GDS and the hand-off files
ECO_TOP_FINAL := $(ECO_TOP_BUILD)/final
$(call eco_top_stamp,finish): | $(call eco_top_stamp,repair)
	@echo "eco-top: finishing, key $(ECO_TOP_FINISH_KEY)"
	rm -f $@
	test -f $(ECO_TOP_LANE_GDS) || (echo "eco-top: no lane GDS at $(ECO_TOP_LANE_GDS)"; exit 1)
	$(ECO_TOP_FLOW) do-finish do-gds
	mkdir -p $(ECO_TOP_FINAL)
	cd $(ECO_TOP_BUILD) && RESULTS_DIR=$(ECO_TOP_RESULTS) FINAL_DIR=$(ECO_TOP_FINAL) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_final.tcl > $(ECO_TOP_FINAL)/write_final.log 2>&1 \
	  || (tail -20 $(ECO_TOP_FINAL)/write_final.log; exit 1)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP_FINAL)/cpr_top.gds
	echo $(ECO_TOP_FINISH_KEY) > $@

# The placed top with its tree: the flat clock table needs routed lanes, so
# the top's own clock arrivals are surveyed against the lane ECO's views
.PHONY: eco-top-cts eco-top-finish eco-top-survey eco-top-start-def
eco-top-start-def: $(ECO_TOP_START_DEF)
eco-top-cts: $(call eco_top_stamp,cts)
eco-top-finish: $(call eco_top_stamp,finish)
eco-top-survey: $(call eco_top_stamp,cts)
	mkdir -p $(ECO_TOP_BUILD)/survey
	for corner in SS FF; do \
	  libs="$$(if [ $$corner = SS ]; then echo '$(ECO_LANE_LIBERTY_SS)'; else echo '$(ECO_LANE_LIBERTY_FF)'; fi)"; \
	  SIGNOFF_MODE=func REPORT_DB=$(ECO_LANE_RESULTS)/6_final.odb REPORT_LIBERTY="$$libs" \
	    REPORT_SPEF=$(ECO_LANE_FINAL)/cpr_lane.spef REPORT_SDC=$(LANE_SDC) REPORT_CLOCK=core_clk \
	    REPORT_OUT=$(ECO_TOP_BUILD)/survey/lane_$$corner.tsv \
	    $(LAYPNR) -threads 2 -no_splash -exit eco/clock_report.tcl > $(ECO_TOP_BUILD)/survey/lane_$$corner.log 2>&1 & \
	  SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DB=$(ECO_TOP_RESULTS)/4_cts.odb \
	    REPORT_LIBERTY="$$libs $(SURVEY_TOP_MACROS) $(ECO_TOP_VIEWS)/cpr_lane_$$corner.lib" \
	    REPORT_SPEF= REPORT_CLOCK_LAYER=M5 REPORT_SDC=constraints/cpr_top.sdc REPORT_CLOCK=core_clk \
	    REPORT_OUT=$(ECO_TOP_BUILD)/survey/top_$$corner.tsv \
	    $(LAYPNR) -threads 2 -no_splash -exit eco/clock_report.tcl > $(ECO_TOP_BUILD)/survey/top_$$corner.log 2>&1 & \
	done; \
	wait
	$(PYTHON) eco/level_estimate.py --top $(ECO_TOP_BUILD)/survey/top_SS.tsv $(ECO_TOP_BUILD)/survey/top_FF.tsv \
	  --lane $(ECO_TOP_BUILD)/survey/lane_SS.tsv $(ECO_TOP_BUILD)/survey/lane_FF.tsv | tee $(ECO_TOP_BUILD)/survey/levels.txt

# Routed timing of the top ECO in every mode at both corners, one corner a
# session, and the check against slack, router markers and constraint gaps
ECO_TOP_TIMING := $(ECO_TOP_BUILD)/timing
.PHONY: eco-top-report check-routed-top-eco
eco-top-report: $(call eco_top_stamp,finish)
	mkdir -p $(ECO_TOP_TIMING)
	for corner in SS FF; do \
	  for mode in $(TOP_MODES); do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM_DIR) ROUTED_TOP=cpr_top \
	      ROUTED_MACRO_LIBS="$(TOP_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ECO_TOP_VIEWS)/cpr_lane_@CORNER@.lib" \
	      ROUTED_NETLIST=$(ECO_TOP_FINAL)/cpr_top.v ROUTED_SPEF=$(ECO_TOP_FINAL)/cpr_top.spef ROUTED_SDC=$(TOP_SDC) \
	      REPORT_OUT=$(ECO_TOP_TIMING)/6_final.$$mode.$$corner.txt \
	      $(STA) -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(ECO_TOP_TIMING)/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait

check-routed-top-eco: eco-top-report
	$(PYTHON) scripts/check_routed.py --level cpr_top_eco \
	  --timing $(foreach corner,SS FF,$(foreach mode,$(TOP_MODES),$(ECO_TOP_TIMING)/6_final.$(mode).$(corner).txt)) \
	  --drc $(ECO_TOP_WORK)/reports/asap7/cpr_top/base/5_2_eco_markers.txt --pending signoff/pending

# Picture of the routed lane ECO with its clock tree's wires
ECO_LANE_PICTURE := doc/images/cpr_lane_eco.png
.PHONY: picture-lane-eco
picture-lane-eco: $(call eco_stamp,finish)
	mkdir -p $(dir $(ECO_LANE_PICTURE)) $(ECO_LANE_BUILD)/picture
	PLATFORM_DIR=$(PLATFORM_DIR) LANE_DEF=$(abspath $(ECO_LANE_FINAL))/cpr_lane.def PICTURE_WIDTH=$(LANE_PICTURE_WIDTH) \
	  PICTURE_OUT=$(abspath $(ECO_LANE_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(ECO_LANE_DIR)/picture.tcl < /dev/null > $(ECO_LANE_BUILD)/picture/picture.log 2>&1 \
	  || (tail -20 $(ECO_LANE_BUILD)/picture/picture.log; exit 1)
	$(PYTHON) scripts/palette_png.py $(ECO_LANE_PICTURE)
	@ls -l $(ECO_LANE_PICTURE)
