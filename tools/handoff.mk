# Hand-off views of both levels

# Tools
LAYPNR ?= /usr/local/bin/laypnr
STA ?= sta
PYTHON ?= python3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_THREADS ?= 4

# Routed levels, read as they stand and never rebuilt from here
# The stages' own build variables stay as they are, so that another source
# does not redefine their stamps.
HANDOFF_LANE_BUILD ?= build/cpr_lane
HANDOFF_TOP_BUILD ?= build/cpr_top
HANDOFF_LANE_ODB ?= $(HANDOFF_LANE_BUILD)/orfs/results/asap7/cpr_lane/base/6_final.odb
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_BUILD)/flow/results/asap7/cpr_top/base/6_final.odb

# Hand-off folder and the name of this run
HANDOFF_DIR ?= build/handoff
HANDOFF_STARTED := $(shell date -u +%Y%m%d-%H%M%S)
HANDOFF_RUN ?= handoff-$(HANDOFF_STARTED)
HANDOFF_LOG := $(HANDOFF_DIR)/log
HANDOFF_READBACK := $(HANDOFF_DIR)/readback

# Levels, corners and the sign-off modes of each level
HANDOFF_LEVELS := cpr_lane cpr_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES.cpr_lane := func capture mbist shift
HANDOFF_MODES.cpr_top := func shift capture mbist tap
HANDOFF_FINAL.cpr_lane := $(HANDOFF_LANE_BUILD)/final
HANDOFF_FINAL.cpr_top := $(HANDOFF_TOP_BUILD)/final
HANDOFF_ODB.cpr_lane := $(HANDOFF_LANE_ODB)
HANDOFF_ODB.cpr_top := $(HANDOFF_TOP_ODB)
HANDOFF_LANE_VIEWS := $(HANDOFF_LANE_BUILD)/abstract

# Platform files
# The top reads the lane through the hand-off's own copies of its views.
HANDOFF_NLDM := $(PLATFORM_DIR)/lib/NLDM
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS := $(HANDOFF_TECH_LEF) $(foreach vt,R L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_MACRO_LIBS.cpr_lane := $(HANDOFF_NLDM)/fakeram_256x64.lib
HANDOFF_MACRO_LIBS.cpr_top := $(HANDOFF_NLDM)/fakeregfile_128x64.lib $(HANDOFF_DIR)/cpr_lane_@CORNER@.lib
HANDOFF_MACRO_LEFS.cpr_lane := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
HANDOFF_MACRO_LEFS.cpr_top := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(HANDOFF_DIR)/cpr_lane.lef

# Files that must exist before a hand-off
HANDOFF_INPUTS := $(HANDOFF_LANE_ODB) $(HANDOFF_TOP_ODB) \
  $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_FINAL.$(level))/$(level),.gds .v .def)) \
  $(HANDOFF_LANE_VIEWS)/cpr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cpr_lane_$(corner).lib) \
  constraints/cpr_lane.sdc constraints/cpr_top.sdc $(HANDOFF_RCX_RULES) $(HANDOFF_CELL_LEFS)

# Views, by name in the hand-off folder
HANDOFF_VIEWS := cpr_top.gds cpr_lane.gds cpr_lane.lef cpr_top.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(level).v $(level).def $(foreach mode,$(HANDOFF_MODES.$(level)),$(level)_$(mode).sdc))

# One session of the layout tool or of the static timer
# Arguments: environment, script, log.
handoff_pnr = $(1) $(LAYPNR) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); echo "handoff: FAILED, see $(3)"; exit 1; }
handoff_sta = $(1) $(STA) -no_init -no_splash -exit $(2) > $(3) 2>&1 \
  || { tail -20 $(3); echo "handoff: FAILED, see $(3)"; exit 1; }

# Parasitics of a level at a corner
define handoff_spef
	@echo "handoff: parasitics of $(1) at $(2)"
	@$(call handoff_pnr,HANDOFF_ODB=$(HANDOFF_ODB.$(1)) HANDOFF_CORNER=$(2) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(1)_$(2).spef,flow/handoff/parasitics.tcl,$(HANDOFF_LOG)/$(1)_$(2).spef.log)

endef

# Timing view of the top at a corner, in the functional mode
define handoff_timing_model
	@echo "handoff: timing view of cpr_top at $(1)"
	@$(call handoff_pnr,SIGNOFF_MODE=func HANDOFF_LEVEL=cpr_top HANDOFF_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS.cpr_top)' HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/cpr_top_$(1).spef \
	  HANDOFF_SDC=$(HANDOFF_LOG)/cpr_top.views.sdc HANDOFF_OUT=$(HANDOFF_DIR)/cpr_top_$(1).lib,flow/handoff/timing_model.tcl,$(HANDOFF_LOG)/cpr_top_$(1).lib.log)

endef

# Constraints of a level in a mode
define handoff_sdc
	@echo "handoff: constraints of $(1) in $(2)"
	@$(call handoff_pnr,SIGNOFF_MODE=$(2) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS.$(1))' HANDOFF_ODB=$(HANDOFF_ODB.$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_@CORNER@.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1)_$(2).sdc,flow/handoff/constraints.tcl,$(HANDOFF_LOG)/$(1)_$(2).sdc.log)

endef

# Read-back of each kind of view
define handoff_read_gds
	@echo "handoff: reading back $(1).gds"
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py gds $(HANDOFF_DIR)/$(1).gds --top $(1) $(2) > $(HANDOFF_READBACK)/$(1).gds.log 2>&1 \
	  || { tail -20 $(HANDOFF_READBACK)/$(1).gds.log; echo "handoff: FAILED, see $(HANDOFF_READBACK)/$(1).gds.log"; exit 1; }

endef

define handoff_read_lef
	@echo "handoff: reading back $(1).lef"
	@$(call handoff_pnr,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1).lef HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(2),flow/handoff/read_lef.tcl,$(HANDOFF_READBACK)/$(1).lef.log)

endef

define handoff_read_def
	@echo "handoff: reading back $(1).def"
	@$(call handoff_pnr,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1).def \
	  HANDOFF_LEFS='$(HANDOFF_CELL_LEFS) $(HANDOFF_MACRO_LEFS.$(1))',flow/handoff/read_def.tcl,$(HANDOFF_READBACK)/$(1).def.log)

endef

define handoff_read_netlist
	@echo "handoff: reading back $(1).v"
	@$(call handoff_sta,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1).v HANDOFF_CORNER=SS PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS.$(1))',flow/handoff/read_netlist.tcl,$(HANDOFF_READBACK)/$(1).v.log)

endef

define handoff_read_liberty
	@echo "handoff: reading back $(1)_$(2).lib"
	@$(call handoff_sta,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)_$(2).lib,flow/handoff/read_liberty.tcl,$(HANDOFF_READBACK)/$(1)_$(2).lib.log)

endef

define handoff_read_spef
	@echo "handoff: reading back $(1)_$(2).spef"
	@$(call handoff_sta,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)_$(2).spef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
	  HANDOFF_CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS.$(1))',flow/handoff/read_spef.tcl,$(HANDOFF_READBACK)/$(1)_$(2).spef.log)

endef

# The constraints are read back with the FF libraries alone, so that a name
# bound to the library of another corner would show.
define handoff_read_sdc
	@echo "handoff: reading back $(1)_$(2).sdc"
	@$(call handoff_sta,HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)_$(2).sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
	  HANDOFF_CORNERS=FF PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS.$(1))',flow/handoff/read_sdc.tcl,$(HANDOFF_READBACK)/$(1)_$(2).sdc.log)

endef

.PHONY: handoff
handoff:
	@echo "handoff: run $(HANDOFF_RUN), lane from $(HANDOFF_LANE_BUILD) and $(HANDOFF_LANE_ODB), top from $(HANDOFF_TOP_BUILD) and $(HANDOFF_TOP_ODB)"

# Check the routed levels and the hand-off folder
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then \
	  echo "handoff: FAILED, the routed levels are incomplete. Run finish-lane, abstract-lane and finish-top first,"; \
	  echo "handoff: or point HANDOFF_LANE_BUILD, HANDOFF_TOP_BUILD, HANDOFF_LANE_ODB and HANDOFF_TOP_ODB at finished levels."; \
	  exit 1; \
	fi
	@for folder in $(HANDOFF_FINAL.cpr_lane) $(HANDOFF_FINAL.cpr_top) $(HANDOFF_LANE_VIEWS); do \
	  if [ "$$(realpath -m $(HANDOFF_DIR))" = "$$(realpath -m $$folder)" ]; then \
	    echo "handoff: FAILED, HANDOFF_DIR must not be the source folder $$folder"; exit 1; \
	  fi; \
	done
	@commit=$$(git rev-parse HEAD) || { echo "handoff: FAILED, no commit for the manifest"; exit 1; }

# Clear the views of an earlier hand-off
	rm -rf $(HANDOFF_LOG) $(HANDOFF_READBACK)
	rm -f $(HANDOFF_DIR)/MANIFEST.rst $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG) $(HANDOFF_READBACK)

# Copy the layouts, the lane's views and the netlists
	@echo "handoff: copying GDS, the lane's views, netlists and DEF"
	cp $(HANDOFF_FINAL.cpr_top)/cpr_top.gds $(HANDOFF_FINAL.cpr_lane)/cpr_lane.gds $(HANDOFF_DIR)/
	cp $(HANDOFF_LANE_VIEWS)/cpr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cpr_lane_$(corner).lib) $(HANDOFF_DIR)/
	cp $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FINAL.$(level))/$(level).v $(HANDOFF_FINAL.$(level))/$(level).def) $(HANDOFF_DIR)/

# Write the top's abstract for the chip
	@echo "handoff: abstract of cpr_top"
	@$(call handoff_pnr,HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OBS_LAYER=M7 HANDOFF_OUT=$(HANDOFF_DIR)/cpr_top.lef,flow/handoff/abstract_lef.tcl,$(HANDOFF_LOG)/cpr_top.lef.log)

# Extract each level at each corner
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))))

# Write the top's timing views, from its constraints without port drivers
	grep -v '^set_driving_cell' constraints/cpr_top.sdc > $(HANDOFF_LOG)/cpr_top.views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing_model,$(corner)))

# Write the constraints of each level in each mode
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES.$(level)),$(call handoff_sdc,$(level),$(mode))))

# Read back every view
	$(call handoff_read_gds,cpr_lane,)
	$(call handoff_read_gds,cpr_top,--child cpr_lane=4)
	$(call handoff_read_lef,cpr_lane,)
	$(call handoff_read_lef,cpr_top,HANDOFF_PIN_EDGES='west east south' HANDOFF_SUPPLY_LAYER=M9 HANDOFF_OBS_LAYER=M7)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_read_def,$(level))$(call handoff_read_netlist,$(level)))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_liberty,$(level),$(corner))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_read_spef,$(level),$(corner))))
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES.$(level)),$(call handoff_read_sdc,$(level),$(mode))))

# Write the manifest
	@commit=$$(git rev-parse HEAD); \
	changed=$$(git diff-index --quiet HEAD -- || echo --tree-changed); \
	$(PYTHON) scripts/handoff_manifest.py manifest --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) --commit $$commit $$changed \
	  --corners '$(HANDOFF_CORNERS)' --modes '$(HANDOFF_MODES.cpr_lane)' '$(HANDOFF_MODES.cpr_top)' \
	  --source lane_final=$(HANDOFF_FINAL.cpr_lane) --source top_final=$(HANDOFF_FINAL.cpr_top) \
	  --source lane_abstract=$(HANDOFF_LANE_VIEWS) --source lane_odb=$(HANDOFF_LANE_ODB) --source top_odb=$(HANDOFF_TOP_ODB) \
	  $(addprefix --input ,$(HANDOFF_LANE_ODB) $(HANDOFF_TOP_ODB) $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_FINAL.$(level))/$(level),.gds .v .def)) \
	    $(HANDOFF_LANE_VIEWS)/cpr_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/cpr_lane_$(corner).lib) \
	    constraints/cpr_lane.sdc constraints/cpr_top.sdc)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views written and read back in $(HANDOFF_DIR), run $(HANDOFF_RUN)"
