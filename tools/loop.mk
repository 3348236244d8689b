# Frequency loop repair: an ECO on the release 1.2 layouts
#
# The repair of the frequency loop is a patch on the release's RTL
# (eco/loop/rtl.patch), with its bench test (eco/loop/bench.patch), applied
# to a copy in build/loop/src. The
# lane's routed database of release 1.2 takes the change as an ECO, and the
# top keeps its routed database and merges the new lane's GDS. The release's
# own stages (tools/flow.mk, flow/cpr_top/top.mk) build the start.

LOOP_RTL_PATCH := eco/loop/rtl.patch
LOOP_BENCH_PATCH := eco/loop/bench.patch
LOOP_BUILD ?= build/loop
LOOP_SRC := $(LOOP_BUILD)/src
LOOP_LANE_BUILD ?= build/cpr_lane_loop
LOOP_TOP_BUILD ?= build/cpr_top_loop
LOOP_STAMPS := $(LOOP_BUILD)/stamps

# Stage keys: the release's own keys, then each stage's inputs
LOOP_SRC_KEY := $(call hash_text,$(call hash_files,$(LOOP_RTL_PATCH) $(LOOP_BENCH_PATCH) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv)) tb/run_bench.sh designs/cpr_lane.json design.json scripts/loop_design.py))
LOOP_SYNTH_KEY := $(call hash_text,$(call hash_files,$(LOOP_RTL_PATCH)) $(SYNTH_KEY))
LOOP_LANE_KEY := $(call hash_text,$(ECO_KEY) $(call hash_files,tools/loop_eco_lane.tcl))
LOOP_LANE_FINISH_KEY := $(call hash_text,$(LOOP_LANE_KEY) $(FINISH_KEY))
LOOP_LANE_REPORT_KEY := $(call hash_text,$(LOOP_LANE_FINISH_KEY) $(FINAL_REPORT_KEY))
LOOP_LANE_ABSTRACT_KEY := $(call hash_text,$(LOOP_LANE_FINISH_KEY) $(ABSTRACT_KEY))
LOOP_TOP_KEY := $(call hash_text,$(LOOP_LANE_FINISH_KEY) $(TOP_FINISH_KEY))

loop_stamp = $(LOOP_STAMPS)/$(1).key
define loop_keyed_stage
ifneq ($$(shell cat $$(call loop_stamp,$(1)) 2>/dev/null),$(2))
.PHONY: $$(call loop_stamp,$(1))
endif
endef
$(eval $(call loop_keyed_stage,src,$(LOOP_SRC_KEY)))
$(eval $(call loop_keyed_stage,synth,$(LOOP_SYNTH_KEY)))
$(eval $(call loop_keyed_stage,lane,$(LOOP_LANE_KEY)))
$(eval $(call loop_keyed_stage,lane_finish,$(LOOP_LANE_FINISH_KEY)))
$(eval $(call loop_keyed_stage,lane_report,$(LOOP_LANE_REPORT_KEY)))
$(eval $(call loop_keyed_stage,lane_abstract,$(LOOP_LANE_ABSTRACT_KEY)))
$(eval $(call loop_keyed_stage,top,$(LOOP_TOP_KEY)))

# Patched copy of the RTL and bench
$(call loop_stamp,src):
	@echo "loop: patched sources, key $(LOOP_SRC_KEY)"
	rm -rf $(LOOP_SRC)
	mkdir -p $(LOOP_SRC) $(LOOP_STAMPS)
	cp -r rtl tb $(LOOP_SRC)/
	patch -d $(LOOP_SRC) -p1 --no-backup-if-mismatch < $(LOOP_RTL_PATCH)
	test ! -s $(LOOP_BENCH_PATCH) || patch -d $(LOOP_SRC) -p1 --no-backup-if-mismatch < $(LOOP_BENCH_PATCH)
	$(PYTHON) scripts/loop_design.py designs/cpr_lane.json $(LOOP_BUILD)/designs/cpr_lane.json --source $(LOOP_SRC)
	$(PYTHON) scripts/loop_design.py design.json $(LOOP_BUILD)/designs/cpr_top.json --source $(LOOP_SRC)
	echo $(LOOP_SRC_KEY) > $@

# Synthesis of the patched lane, the netlist that sign-off compares the ECO with
LOOP_LANE_RTL = $(patsubst %,$(LOOP_SRC)/%,$(LANE_RTL))
$(call loop_stamp,synth): | $(call loop_stamp,src)
	@echo "loop: synthesis of the patched lane, key $(LOOP_SYNTH_KEY)"
	rm -f $@
	mkdir -p $(LOOP_LANE_BUILD)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(LOOP_LANE_BUILD)/synth LANE_TOP=cpr_lane \
	  LANE_COLUMNS=$(LANE_COLUMNS) LANE_RTL='$(LOOP_LANE_RTL)' LANE_SDC=$(LANE_SDC) \
	  LANE_THREADS=$(LANE_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  timeout $(LANE_STAGE_LIMIT) $(GATESYN) tools/synth_lane.tcl > $(LOOP_LANE_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(LOOP_LANE_BUILD)/synth/synth.log; exit 1)
	echo $(LOOP_SYNTH_KEY) > $@

# The lane's flow in a work folder of its own, started from the release's routed lane
LOOP_LANE_WORK := $(abspath $(LOOP_LANE_BUILD)/orfs)
LOOP_LANE_RESULTS := $(LOOP_LANE_WORK)/results/asap7/cpr_lane/base
LOOP_LANE_REPORTS := $(LOOP_LANE_WORK)/reports/asap7/cpr_lane/base
LOOP_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_FLOW)/config.mk) FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(LOOP_LANE_WORK) FLOW_VARIANT=base $(ORFS_SETTINGS)
LOOP_LANE_OUTLINE = DIE_AREA="$$(sed -n 1p $(LANE_BUILD)/outline.txt)" CORE_AREA="$$(sed -n 2p $(LANE_BUILD)/outline.txt)"

# The netlist change on the routed lane, with its wires
$(call loop_stamp,lane): | $(call stage_stamp,eco)
	@echo "loop: ECO on the routed lane, key $(LOOP_LANE_KEY)"
	rm -rf $@ $(LOOP_LANE_WORK)
	mkdir -p $(LOOP_LANE_RESULTS) $(LOOP_STAMPS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/1_synth.sdc \
	  $(ORFS_RESULTS)/5_route.sdc $(LOOP_LANE_RESULTS)/
	timeout $(LANE_STAGE_LIMIT) $(LOOP_LANE_ORFS) $(LOOP_LANE_OUTLINE) LOOP_LANE_FROM=$(ORFS_RESULTS)/5_route.odb \
	  RUN_SCRIPT=$(abspath tools/loop_eco_lane.tcl) RUN_LOG_NAME_STEM=5_4_loop run
	test -f $(LOOP_LANE_RESULTS)/5_route.odb || (echo "loop: no ECO database"; exit 1)
	grep "^loop ECO" $(LOOP_LANE_WORK)/logs/asap7/cpr_lane/base/5_4_loop.log
	echo $(LOOP_LANE_KEY) > $@

# Fill, final report and GDS, then the hand-off files
LOOP_LANE_FINAL := $(LOOP_LANE_BUILD)/final
$(call loop_stamp,lane_finish): | $(call loop_stamp,lane)
	@echo "loop: finishing the lane, key $(LOOP_LANE_FINISH_KEY)"
	rm -f $@
	timeout $(LANE_STAGE_LIMIT) $(LOOP_LANE_ORFS) $(LOOP_LANE_OUTLINE) do-finish do-gds
	mkdir -p $(LOOP_LANE_FINAL)
	RESULTS_DIR=$(LOOP_LANE_RESULTS) FINAL_DIR=$(abspath $(LOOP_LANE_FINAL)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/write_final.tcl > $(LOOP_LANE_FINAL)/write_final.log 2>&1 \
	  || (tail -20 $(LOOP_LANE_FINAL)/write_final.log; exit 1)
	cp $(LOOP_LANE_RESULTS)/6_final.gds $(LOOP_LANE_FINAL)/cpr_lane.gds
	echo $(LOOP_LANE_FINISH_KEY) > $@

# Routed timing of each mode at both corners, one corner a session
LOOP_LANE_TIMING := $(LOOP_LANE_BUILD)/timing
$(call loop_stamp,lane_report): | $(call loop_stamp,lane_finish)
	@echo "loop: routed reports of the lane, key $(LOOP_LANE_REPORT_KEY)"
	mkdir -p $(LOOP_LANE_TIMING)
	for corner in SS FF; do \
	  for mode in func capture mbist shift; do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      ROUTED_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib ROUTED_TOP=cpr_lane \
	      ROUTED_NETLIST=$(abspath $(LOOP_LANE_FINAL))/cpr_lane.v ROUTED_SPEF=$(abspath $(LOOP_LANE_FINAL))/cpr_lane.spef \
	      ROUTED_SDC=$(abspath $(LANE_SDC)) REPORT_OUT=$(abspath $(LOOP_LANE_TIMING))/6_final.$$mode.$$corner.txt \
	      $(STA) -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(LOOP_LANE_TIMING)/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait
	echo $(LOOP_LANE_REPORT_KEY) > $@

# Views for the top, each corner in a session of its own
LOOP_LANE_ABSTRACT := $(LOOP_LANE_BUILD)/abstract
$(call loop_stamp,lane_abstract): | $(call loop_stamp,lane_finish)
	@echo "loop: views of the lane, key $(LOOP_LANE_ABSTRACT_KEY)"
	rm -f $@
	mkdir -p $(LOOP_LANE_ABSTRACT)
	grep -v '^set_driving_cell' $(LANE_SDC) > $(LOOP_LANE_ABSTRACT)/views.sdc
	RESULTS_DIR=$(LOOP_LANE_RESULTS) ABSTRACT_DIR=$(abspath $(LOOP_LANE_ABSTRACT)) \
	  $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lef.tcl > $(LOOP_LANE_ABSTRACT)/lef.log 2>&1 \
	  || (tail -20 $(LOOP_LANE_ABSTRACT)/lef.log; exit 1)
	$(PYTHON) scripts/lane_edge_obstructions.py $(LOOP_LANE_FINAL)/cpr_lane.def $(LOOP_LANE_ABSTRACT)/cpr_lane.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	for corner in $(LANE_CORNERS); do \
	  echo "timing view of the repaired lane at $$corner"; \
	  SIGNOFF_MODE=shift LANE_CORNER=$$corner RESULTS_DIR=$(LOOP_LANE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEWS_SDC=$(abspath $(LOOP_LANE_ABSTRACT)/views.sdc) LANE_SPEF=$(abspath $(LOOP_LANE_FINAL))/cpr_lane.spef \
	    LIB_OUT=$(abspath $(LOOP_LANE_ABSTRACT))/cpr_lane_$$corner.lib \
	    $(LAYPNR) -threads $(LANE_THREADS) -exit $(LANE_FLOW)/abstract_lib.tcl > $(LOOP_LANE_ABSTRACT)/$$corner.log 2>&1 \
	    || { tail -20 $(LOOP_LANE_ABSTRACT)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_lane_views.py $(LOOP_LANE_FINAL)/cpr_lane.def $(LOOP_LANE_ABSTRACT)
	echo $(LOOP_LANE_ABSTRACT_KEY) > $@

# The routed top of the release with the repaired lane's GDS merged in
LOOP_TOP_WORK := $(abspath $(LOOP_TOP_BUILD)/flow)
LOOP_TOP_RESULTS := $(LOOP_TOP_WORK)/results/asap7/cpr_top/base
LOOP_TOP_FINAL := $(LOOP_TOP_BUILD)/final
LOOP_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(LOOP_TOP_WORK) $(TOP_FLOW_TOOLS) \
  SKIP_REPORT_METRICS=1 DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_LANE_VIEWS=$(abspath $(LOOP_LANE_ABSTRACT)) TOP_LANE_GDS=$(abspath $(LOOP_LANE_FINAL))/cpr_lane.gds
$(call loop_stamp,top): | $(call top_stamp,finish) $(call loop_stamp,lane_abstract)
	@echo "loop: the top with the repaired lane, key $(LOOP_TOP_KEY)"
	rm -rf $@ $(LOOP_TOP_WORK) $(LOOP_TOP_FINAL)
	mkdir -p $(LOOP_TOP_RESULTS) $(LOOP_TOP_FINAL)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/1_synth.sdc \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(LOOP_TOP_RESULTS)/
	$(LOOP_TOP_FLOW) do-finish do-gds
	cd $(LOOP_TOP_BUILD) && RESULTS_DIR=$(LOOP_TOP_RESULTS) FINAL_DIR=$(abspath $(LOOP_TOP_FINAL)) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	  $(TOP_PNR_RUN) $(TOP_FLOW_DIR)/write_final.tcl > $(abspath $(LOOP_TOP_FINAL))/write_final.log 2>&1 \
	  || (tail -20 $(LOOP_TOP_FINAL)/write_final.log; exit 1)
	cp $(LOOP_TOP_RESULTS)/6_final.gds $(LOOP_TOP_FINAL)/cpr_top.gds
	for file in cpr_top.v cpr_top.def; do \
	  cmp -s $(TOP_FINAL)/$$file $(LOOP_TOP_FINAL)/$$file && echo "loop: $$file as in the release" \
	    || echo "loop: $$file differs from the release's"; \
	done
	echo $(LOOP_TOP_KEY) > $@

# Routed timing of the repaired top, every mode at both corners, with the flow's parasitics
LOOP_TOP_TIMING := $(LOOP_TOP_BUILD)/timing
loop-top-report: $(call loop_stamp,top)
	@mkdir -p $(LOOP_TOP_TIMING)
	for corner in SS FF; do \
	  for mode in $(TOP_MODES); do \
	    SIGNOFF_MODE=$$mode ROUTED_CORNER=$$corner PLATFORM_DIR=$(TOP_PLATFORM_DIR) ROUTED_TOP=cpr_top \
	      ROUTED_MACRO_LIBS="$(TOP_PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(abspath $(LOOP_LANE_ABSTRACT))/cpr_lane_@CORNER@.lib" \
	      ROUTED_NETLIST=$(abspath $(LOOP_TOP_FINAL))/cpr_top.v ROUTED_SPEF=$(abspath $(LOOP_TOP_FINAL))/cpr_top.spef ROUTED_SDC=$(TOP_SDC) \
	      REPORT_OUT=$(abspath $(LOOP_TOP_TIMING))/6_final.$$mode.$$corner.txt \
	      $(STA) -no_init -no_splash -exit flow/routed_timing.tcl \
	      > $(LOOP_TOP_TIMING)/6_final.$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	wait

# Routed repaired top against slack, router markers and constraint gaps
check-routed-top-loop: loop-top-report
	$(PYTHON) scripts/check_routed.py --level cpr_top_loop \
	  --timing $(foreach corner,SS FF,$(foreach mode,$(TOP_MODES),$(LOOP_TOP_TIMING)/6_final.$(mode).$(corner).txt)) \
	  --drc $(TOP_WORK)/reports/asap7/cpr_top/base/5_2_eco_markers.txt --pending signoff/pending

.PHONY: loop-src loop-synth loop-lane loop-lane-finish loop-lane-report loop-lane-abstract loop-top loop-top-report check-routed-lane-loop check-routed-top-loop
loop-src: $(call loop_stamp,src)
loop-synth: $(call loop_stamp,synth)
loop-lane: $(call loop_stamp,lane)
loop-lane-finish: $(call loop_stamp,lane_finish)
loop-lane-report: $(call loop_stamp,lane_report)
loop-lane-abstract: $(call loop_stamp,lane_abstract)
loop-top: $(call loop_stamp,top)

# Routed repaired lane against slack, router markers and constraint gaps
check-routed-lane-loop: $(call loop_stamp,lane_report)
	$(PYTHON) scripts/check_routed.py --level cpr_lane_loop \
	  --timing $(foreach corner,SS FF,$(foreach mode,func capture mbist shift,$(LOOP_LANE_TIMING)/6_final.$(mode).$(corner).txt)) \
	  --drc $(LOOP_LANE_REPORTS)/5_2_eco_markers.txt --pending signoff/pending

# The project's netlist scripts on the repaired netlists, each in a folder of its own
# Equivalence takes the patched RTL as its reference, and its search the
# stages of a synthesis of that RTL, since the lane's synthesis writes none.
# With the stages of the release's synthesis it found no answer in 300 s.
# The top's check reads the release's lane views, as its synthesis did: the
# repair changes no pin of the lane.
LOOP_EQUIV_ROOT := $(or $(realpath build),$(abspath build))/equiv_loop
LOOP_SCRIPT_SETTINGS = EQUIV_ROOT=$(LOOP_EQUIV_ROOT) \
  EQUIV_LANE_NETLIST=$(LOOP_LANE_FINAL)/cpr_lane.v EQUIV_TOP_NETLIST=$(LOOP_TOP_FINAL)/cpr_top.v \
  SHIFT_LANE_NETLIST=$(LOOP_LANE_FINAL)/cpr_lane.v SHIFT_LANE_DEF=$(LOOP_LANE_FINAL)/cpr_lane.def \
  SHIFT_TOP_NETLIST=$(LOOP_TOP_FINAL)/cpr_top.v SHIFT_TOP_DEF=$(LOOP_TOP_FINAL)/cpr_top.def SHIFT_BUILD=build/shift_loop \
  NETSIM_LANE_NETLIST=$(LOOP_LANE_FINAL)/cpr_lane.v NETSIM_TOP_NETLIST=$(LOOP_TOP_FINAL)/cpr_top.v NETSIM_BUILD=build/netsim_loop \
  NETSIM_RTL="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LOOP_BUILD)/designs/cpr_top.json"))["files"]))')" \
  FLAT_LANE_NETLIST=$(LOOP_LANE_FINAL)/cpr_lane.v FLAT_TOP_NETLIST=$(LOOP_TOP_FINAL)/cpr_top.v FLAT_BUILD=build/flat_loop \
  FLAT_LANE_SPEF_SS=build/signoff/cpr_lane_loop/parasitics/SS.spef FLAT_LANE_SPEF_FF=build/signoff/cpr_lane_loop/parasitics/FF.spef \
  FLAT_TOP_SPEF_SS=build/signoff/cpr_top_loop/parasitics/SS.spef FLAT_TOP_SPEF_FF=build/signoff/cpr_top_loop/parasitics/FF.spef

.PHONY: loop-equiv loop-scan loop-netsim loop-flat loop-handoff
loop-equiv: $(call loop_stamp,top) $(call loop_stamp,synth)
	$(MAKE) equiv-lane equiv-top $(LOOP_SCRIPT_SETTINGS) LANE_RTL='$(LOOP_LANE_RTL)' \
	  EQUIV_LANE_FLOW_STAGES=$(LOOP_LANE_BUILD)/synth/stages LANE_BUILD=$(LOOP_LANE_BUILD)

loop-scan: $(call loop_stamp,top)
	$(MAKE) scan-chains $(LOOP_SCRIPT_SETTINGS)
	$(MAKE) shift-sim $(LOOP_SCRIPT_SETTINGS)

loop-netsim: $(call loop_stamp,top) $(call loop_stamp,src)
	$(MAKE) four-state $(LOOP_SCRIPT_SETTINGS)
	$(MAKE) mbist-tap-sim $(LOOP_SCRIPT_SETTINGS)

loop-flat: $(call loop_stamp,top)
	$(MAKE) flat-timing $(LOOP_SCRIPT_SETTINGS)

loop-handoff: $(call loop_stamp,top)
	$(MAKE) handoff $(LOOP_SCRIPT_SETTINGS) HANDOFF_LANE_BUILD=$(LOOP_LANE_BUILD) HANDOFF_TOP_BUILD=$(LOOP_TOP_BUILD) \
	  HANDOFF_LANE_ODB=$(LOOP_LANE_RESULTS)/6_final.odb HANDOFF_TOP_ODB=$(LOOP_TOP_RESULTS)/6_final.odb \
	  HANDOFF_DIR=build/handoff_loop
