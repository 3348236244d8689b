# Equivalence of the layout's netlists with the RTL

# The checker refuses paths through symbolic links, and build/ is one, so
# every file that it reads lies below the real folder.
EQUIV_ROOT := $(or $(realpath build),$(abspath build))/equiv
EQUIV_LANE_NETLIST ?= build/cpr_lane/final/cpr_lane.v
EQUIV_TOP_NETLIST ?= build/cpr_top/final/cpr_top.v
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 300
EQUIV_MEMORY_GB ?= 8
EQUIV_SYNTH_LIMIT ?= 1800
EQUIV_RUN := tools/equiv_run.sh
export EQCHECK

# Slow corner in three thresholds, as synthesis reads it
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBERTY_ARGS := $(addprefix --lib ,$(EQUIV_CELL_LIBS))
equiv_comma := ,
equiv_space := $(eval) $(eval)
equiv_liberty_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,"%",$(EQUIV_CELL_LIBS) $(1))))

# Fill in a job template: candidate, output folder, libraries, wall time
define equiv_job
sed -e 's|@CANDIDATE@|$(2)|' -e 's|@OUT@|$(3)|' -e 's|@LIBERTY@|$(4)|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(5)|' -e 's|@MEMORY@|$(EQUIV_MEMORY_GB)|' \
  $(1)
endef

.PHONY: equiv-lane equiv-top equiv-lane-bad equiv-top-bad equiv-placed-lane equiv-placed-top FORCE
FORCE:

# Lane
EQUIV_LANE := $(EQUIV_ROOT)/lane
EQUIV_LANE_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_LANE_SETTINGS = $(LANE_RTL) columns=$(LANE_COLUMNS) effort=$(SYNTH_EFFORT) \
  leak=$(SYNTH_LEAK_PRICE) threads=$(LANE_THREADS) $(shell $(GATESYN) --version 2>&1) \
  stages=$(if $(wildcard $(EQUIV_LANE_FLOW_STAGES)/hints.lec),$(EQUIV_LANE_FLOW_STAGES),synthesis)

# Record the synthesis settings, touching the file only when they change
$(EQUIV_LANE)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(EQUIV_LANE_SETTINGS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Take the stages of the flow's own synthesis where it writes them
# The stages guide the search and prove nothing, but they must come from the
# synthesis of the netlist under check, or the search can end with no answer.
EQUIV_LANE_FLOW_STAGES ?= $(LANE_BUILD)/synth/stages

ifneq ($(wildcard $(EQUIV_LANE_FLOW_STAGES)/hints.lec),)
$(EQUIV_LANE)/synth/stages/hints.lec: $(EQUIV_LANE_FLOW_STAGES)/hints.lec $(EQUIV_LANE)/settings.txt
	@echo "equiv-lane: stages of the flow's synthesis from $(EQUIV_LANE_FLOW_STAGES)"
	@mkdir -p $(EQUIV_LANE)/synth
	rm -rf $(EQUIV_LANE)/synth/stages
	cp -a $(EQUIV_LANE_FLOW_STAGES) $(EQUIV_LANE)/synth/stages
	@touch $@
else

# Synthesize again with the stages, from the flow's script and settings
$(EQUIV_LANE)/synth/stages/hints.lec: $(LANE_RTL) $(LANE_SDC) tools/synth_lane.tcl tools/equiv_stages.tcl $(EQUIV_LANE)/settings.txt
	@echo "equiv-lane: synthesis with stages into $(EQUIV_LANE)/synth"
	@mkdir -p $(EQUIV_LANE)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(EQUIV_LANE)/synth LANE_TOP=cpr_lane \
	  LANE_COLUMNS=$(LANE_COLUMNS) LANE_RTL='$(LANE_RTL)' LANE_SDC=$(LANE_SDC) \
	  LANE_THREADS=$(LANE_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  EQUIV_STAGES=$(EQUIV_LANE)/synth/stages EQUIV_SYNTH_SCRIPT=tools/synth_lane.tcl \
	  timeout $(EQUIV_SYNTH_LIMIT) $(GATESYN) tools/equiv_stages.tcl > $(EQUIV_LANE)/synth/synth.log 2>&1 \
	  || (tail -20 $(EQUIV_LANE)/synth/synth.log; exit 1)
	@cmp -s $(EQUIV_LANE)/synth/cpr_lane.v $(LANE_BUILD)/synth/cpr_lane.v \
	  && echo "equiv-lane: synthesis gave the flow's netlist" \
	  || echo "equiv-lane: WARNING: synthesis differs from $(LANE_BUILD)/synth/cpr_lane.v, so the flow's layout is older than its synthesis inputs and the check may end with no answer"
	@test -s $@
endif

# Write the reference without the scan outputs
$(EQUIV_LANE)/in/ref.v: $(LANE_RTL) $(EQUIV_LANE)/settings.txt
	@echo "equiv-lane: reference from $(words $(LANE_RTL)) sources"
	@mkdir -p $(@D)
	$(GATESYN) ref --top cpr_lane $(if $(LANE_COLUMNS),-G COLUMNS=$(LANE_COLUMNS)) \
	  $(EQUIV_LIBERTY_ARGS) --lib $(EQUIV_LANE_MACRO_LIB) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(LANE_RTL) > $(@D)/ref.log 2>&1 \
	  || (tail -20 $(@D)/ref.log; exit 1)

# Check a copy of the netlist without its scan outputs, scan_en held at 0
# The arguments are the netlist, a name for its copy and output folder, and
# --expect-fail for a netlist that must fail.
define equiv_lane_check
@test -f $(1) || { echo "equiv-lane: FAIL, no netlist $(1)"; exit 1; }
$(PYTHON) tools/equiv_netlist.py $(1) $(EQUIV_LANE)/in/$(2).v --top cpr_lane --remove-port scan_out
$(call equiv_job,tools/equiv_lane.job,in/$(2).v,out_$(2),$(call equiv_liberty_list,$(EQUIV_LANE_MACRO_LIB)),$(EQUIV_WALL)) > $(EQUIV_LANE)/$(2).job
$(EQUIV_RUN) $(EQUIV_LANE) $(2).job out_$(2) equiv-lane $(EQUIV_WALL) $(3)
endef

equiv-lane: $(EQUIV_LANE)/synth/stages/hints.lec $(EQUIV_LANE)/in/ref.v
	$(call equiv_lane_check,$(EQUIV_LANE_NETLIST),net,)

# Top
EQUIV_TOP := $(EQUIV_ROOT)/top
EQUIV_TOP_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_TOP_VIEWS := $(TOP_LANE_VIEWS)/cpr_lane_SS.lib $(TOP_LANE_VIEWS)/cpr_lane.lef
EQUIV_TOP_SETTINGS = $(TOP_RTL) views=$(TOP_LANE_VIEWS) effort=$(TOP_SYNTH_EFFORT) \
  threads=$(TOP_THREADS) $(shell $(GATESYN) --version 2>&1) \
  stages=$(if $(wildcard $(EQUIV_TOP_FLOW_STAGES)/hints.lec),$(EQUIV_TOP_FLOW_STAGES),synthesis)

$(EQUIV_TOP)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(EQUIV_TOP_SETTINGS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Take the stages of the top's own synthesis where it writes them
EQUIV_TOP_FLOW_STAGES ?= $(TOP_BUILD_DIR)/synth/stages

ifneq ($(wildcard $(EQUIV_TOP_FLOW_STAGES)/hints.lec),)
$(EQUIV_TOP)/synth/stages/hints.lec: $(EQUIV_TOP_FLOW_STAGES)/hints.lec $(EQUIV_TOP)/settings.txt
	@echo "equiv-top: stages of the flow's synthesis from $(EQUIV_TOP_FLOW_STAGES)"
	@mkdir -p $(EQUIV_TOP)/synth
	rm -rf $(EQUIV_TOP)/synth/stages
	cp -a $(EQUIV_TOP_FLOW_STAGES) $(EQUIV_TOP)/synth/stages
	@touch $@
else

# Synthesize the top again with its stages, against the lane's views
$(EQUIV_TOP)/synth/stages/hints.lec: $(TOP_RTL) $(TOP_SDC) $(EQUIV_TOP_VIEWS) tools/top_synth.tcl tools/equiv_stages.tcl $(EQUIV_TOP)/settings.txt
	@echo "equiv-top: synthesis with stages into $(EQUIV_TOP)/synth"
	@mkdir -p $(EQUIV_TOP)/synth
	PLATFORM_DIR=$(TOP_PLATFORM_DIR) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_SYNTH_DIR=$(EQUIV_TOP)/synth/ \
	  TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  EQUIV_STAGES=$(EQUIV_TOP)/synth/stages EQUIV_SYNTH_SCRIPT=tools/top_synth.tcl \
	  timeout $(EQUIV_SYNTH_LIMIT) $(GATESYN) tools/equiv_stages.tcl > $(EQUIV_TOP)/synth/synth.log 2>&1 \
	  || (tail -20 $(EQUIV_TOP)/synth/synth.log; exit 1)
	@cmp -s $(EQUIV_TOP)/synth/cpr_top.v $(TOP_BUILD_DIR)/synth/cpr_top.v \
	  && echo "equiv-top: synthesis gave the flow's netlist" \
	  || echo "equiv-top: WARNING: synthesis differs from $(TOP_BUILD_DIR)/synth/cpr_top.v, so the flow's layout is older than its synthesis inputs and the check may end with no answer"
	@test -s $@
endif

# Write the reference with the lanes as boxes, from the lane's own ports
$(EQUIV_TOP)/in/ref.v: $(TOP_RTL) rtl/lane/cpr_lane.sv $(EQUIV_TOP)/settings.txt
	@echo "equiv-top: reference from $(words $(TOP_RTL)) sources"
	@mkdir -p $(@D)
	$(GATESYN) ref --top cpr_top $(EQUIV_LIBERTY_ARGS) --lib $(EQUIV_TOP_MACRO_LIB) \
	  --blackbox cpr_lane --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(TOP_RTL) rtl/lane/cpr_lane.sv > $(@D)/ref.log 2>&1 \
	  || (tail -20 $(@D)/ref.log; exit 1)

# Copy the stages with the lane's box, as the designs read it
# Each stage file is read alone, and one that instantiates the lanes without
# defining them leaves the search with no stages to follow.
$(EQUIV_TOP)/in/stages/hints.lec: $(EQUIV_TOP)/synth/stages/hints.lec $(EQUIV_TOP)/in/ref.v tools/equiv_stage_boxes.py
	$(PYTHON) tools/equiv_stage_boxes.py $(EQUIV_TOP)/synth/stages $(EQUIV_TOP)/in/ref.v.boxes $(EQUIV_TOP)/in/stages
	@touch $@

# Check a copy of the netlist without its scan outputs, with the lanes'
# scan inputs tied as in the RTL
define equiv_top_check
@test -f $(1) || { echo "equiv-top: FAIL, no netlist $(1)"; exit 1; }
$(PYTHON) tools/equiv_netlist.py $(1) $(EQUIV_TOP)/in/$(2).v --top cpr_top --remove-port scan_out \
  --boxes $(EQUIV_TOP)/in/ref.v.boxes --tie-pin cpr_lane.scan_in
$(call equiv_job,tools/equiv_top.job,in/$(2).v,out_$(2),$(call equiv_liberty_list,$(EQUIV_TOP_MACRO_LIB)),$(EQUIV_WALL)) > $(EQUIV_TOP)/$(2).job
$(EQUIV_RUN) $(EQUIV_TOP) $(2).job out_$(2) equiv-top $(EQUIV_WALL) $(3)
@grep -m1 "ladder left out" $(EQUIV_TOP)/out_$(2)/stdout.txt | cut -c1-200 | sed 's/^/equiv-top: note, stages unread: /'
endef

equiv-top: $(EQUIV_TOP)/in/stages/hints.lec $(EQUIV_TOP)/in/ref.v
	$(call equiv_top_check,$(EQUIV_TOP_NETLIST),net,)

# Show that each check fails on a netlist with one gate changed
# The gate is the one in front of a port's register.
EQUIV_LANE_BAD_PORT ?= out_valid
EQUIV_TOP_BAD_PORT ?= fec_valid

equiv-lane-bad: $(EQUIV_LANE)/synth/stages/hints.lec $(EQUIV_LANE)/in/ref.v
	@mkdir -p $(EQUIV_ROOT)/bad
	$(PYTHON) tools/equiv_bad_copy.py $(EQUIV_LANE_NETLIST) $(EQUIV_ROOT)/bad/cpr_lane.v --port $(EQUIV_LANE_BAD_PORT)
	$(call equiv_lane_check,$(EQUIV_ROOT)/bad/cpr_lane.v,bad,--expect-fail)

equiv-top-bad: $(EQUIV_TOP)/in/stages/hints.lec $(EQUIV_TOP)/in/ref.v
	@mkdir -p $(EQUIV_ROOT)/bad
	$(PYTHON) tools/equiv_bad_copy.py $(EQUIV_TOP_NETLIST) $(EQUIV_ROOT)/bad/cpr_top.v --port $(EQUIV_TOP_BAD_PORT)
	$(call equiv_top_check,$(EQUIV_ROOT)/bad/cpr_top.v,bad,--expect-fail)

# Netlists of the placed databases, until the flow writes its final ones
equiv-placed-lane:
	@mkdir -p $(EQUIV_ROOT)/placed
	EQUIV_ODB=$(ORFS_RESULTS)/3_place.odb EQUIV_VERILOG=$(EQUIV_ROOT)/placed/cpr_lane.v \
	  $(LAYPNR) -threads $(EQUIV_THREADS) -exit tools/equiv_write_verilog.tcl > $(EQUIV_ROOT)/placed/cpr_lane.log 2>&1 \
	  || (tail -20 $(EQUIV_ROOT)/placed/cpr_lane.log; exit 1)
	@ls -l $(EQUIV_ROOT)/placed/cpr_lane.v

equiv-placed-top:
	@mkdir -p $(EQUIV_ROOT)/placed
	EQUIV_ODB=$(TOP_PLACED) EQUIV_VERILOG=$(EQUIV_ROOT)/placed/cpr_top.v \
	  $(LAYPNR) -threads $(EQUIV_THREADS) -exit tools/equiv_write_verilog.tcl > $(EQUIV_ROOT)/placed/cpr_top.log 2>&1 \
	  || (tail -20 $(EQUIV_ROOT)/placed/cpr_top.log; exit 1)
	@ls -l $(EQUIV_ROOT)/placed/cpr_top.v
