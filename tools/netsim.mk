# Four-state, MBIST and TAP simulation in Poppy

SHELL := /bin/bash
POPPY ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# Inputs
NETSIM_TOP_NETLIST ?= build/cpr_top/final/cpr_top.v
NETSIM_LANE_NETLIST ?= build/cpr_lane/final/cpr_lane.v
NETSIM_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_BUILD ?= build/netsim

# Run settings
NETSIM_THREADS ?= 2
NETSIM_SEED ?= 1
NETSIM_LIMIT ?= 7200
NETSIM_CYCLES ?= 5000
NETSIM_FOUR_STATE_ARGS ?=
NETSIM_MBIST_ARGS ?=

# The faulty macro: macro 4 of lane 2 holds one cell stuck at 1, so MBIST_STATUS must show fail bit 16 alone
NETSIM_FAULT ?= +stuck_lane=2 +stuck_macro=4 +stuck_address=200 +stuck_bit=37 +stuck_value=1
NETSIM_FAULT_EXPECT ?= +expect_lane=2 +expect_macro=4

NETSIM_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETSIM_MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
NETSIM_CELL_OVERRIDES := $(sort $(wildcard tb/models/cells/*.sv))
NETSIM_KIT_FILES := $(addprefix $(NETSIM_KIT_MODELS)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
NETSIM_CELLS := $(NETSIM_BUILD)/cells/asap7_R.v $(NETSIM_BUILD)/cells/asap7_L.v $(NETSIM_BUILD)/cells/asap7_SL.v

.PHONY: four-state four-state-rtl four-state-netlist mbist-tap-sim mbist-tap-rtl netsim-negative netsim-inputs

four-state: four-state-rtl four-state-netlist
	@echo "four-state: RTL and netlist pass"

mbist-tap-sim: $(NETSIM_BUILD)/netlist.f $(NETSIM_BUILD)/netlist-fault.f
	$(call netsim_run,mbist-tap-netlist,netlist.f,mbist_tap_tb,$(NETSIM_MBIST_ARGS),MBIST-TAP PASS)
	$(call netsim_run,mbist-tap-netlist-fault,netlist-fault.f,mbist_tap_tb,$(NETSIM_FAULT) $(NETSIM_FAULT_EXPECT) $(NETSIM_MBIST_ARGS),MBIST-TAP PASS)
	@echo "mbist-tap-sim: netlist passes, and its faulty macro is flagged alone"

mbist-tap-rtl: $(NETSIM_BUILD)/rtl.f $(NETSIM_BUILD)/rtl-fault.f
	$(call netsim_run,mbist-tap-rtl,rtl.f,mbist_tap_tb,$(NETSIM_MBIST_ARGS),MBIST-TAP PASS)
	$(call netsim_run,mbist-tap-rtl-fault,rtl-fault.f,mbist_tap_tb,$(NETSIM_FAULT) $(NETSIM_FAULT_EXPECT) $(NETSIM_MBIST_ARGS),MBIST-TAP PASS)
	@echo "mbist-tap-rtl: RTL passes, and its faulty macro is flagged alone"

four-state-rtl: $(NETSIM_BUILD)/rtl.f
	$(call netsim_run,four-state-rtl,rtl.f,four_state_tb,+cycles=$(NETSIM_CYCLES) $(NETSIM_FOUR_STATE_ARGS),FOUR-STATE PASS)

four-state-netlist: $(NETSIM_BUILD)/netlist.f
	$(call netsim_run,four-state-netlist,netlist.f,four_state_tb,+cycles=$(NETSIM_CYCLES) $(NETSIM_FOUR_STATE_ARGS),FOUR-STATE PASS)

# Runs on bad inputs, each of which must fail for its own reason
netsim-negative: $(NETSIM_BUILD)/rtl.f $(NETSIM_BUILD)/rtl-fault.f
	$(call netsim_run,negative-no-core-reset,rtl.f,four_state_tb,+cycles=500 +skip_reset=core,FOUR-STATE FAIL)
	$(call netsim_run,negative-unexpected-fault,rtl-fault.f,mbist_tap_tb,$(NETSIM_FAULT),MBIST-TAP FAIL)
	$(call netsim_run,negative-missing-fault,rtl.f,mbist_tap_tb,$(NETSIM_FAULT_EXPECT),MBIST-TAP FAIL)
	@echo "netsim-negative: each bad input failed as it should"

# Run one simulation (name, file list, bench, plusargs, last line that passes)
# The verdict needs the simulator's exit 0 and the bench's own last line, so a crash,
# a time-out or a log cut short fails.
define netsim_run
	@mkdir -p $(NETSIM_BUILD)/logs
	@echo "netsim: $(1) started, log in $(NETSIM_BUILD)/logs/$(1).log"
	@/usr/bin/time -f '%e s wall, %M kB peak' -o $(NETSIM_BUILD)/logs/$(1).time \
	  timeout $(NETSIM_LIMIT) $(POPPY) sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	  -nospecify --seed $(NETSIM_SEED) -f $(NETSIM_BUILD)/$(2) --top $(3) $(4) 2>&1 | \
	  tee $(NETSIM_BUILD)/logs/$(1).log | \
	  awk '/^\[|MISS|rror/ && shown < 60 { print; fflush(); shown++ }'; \
	status=$${PIPESTATUS[0]}; \
	last=$$(grep -v '^[[:space:]]*$$' $(NETSIM_BUILD)/logs/$(1).log | tail -n 1); \
	echo "netsim: $(1) exit $$status, $$(tail -n 1 $(NETSIM_BUILD)/logs/$(1).time), last line: $$last"; \
	case "$(5)" in \
	  *PASS) test $$status = 0 && test "$$last" = "$(5)" ;; \
	  *) test $$status = 1 && test "$$last" = "$(5)" ;; \
	esac || { echo "netsim: $(1) FAILED, expected '$(5)'"; exit 1; }
endef

# File lists
$(NETSIM_BUILD)/rtl.f: design.json FORCE_NETSIM
	@mkdir -p $(@D)
	@printf '%s\n' $(NETSIM_RTL) $(NETSIM_MACRO_MODELS) $(NETSIM_CELL_OVERRIDES) \
	  tb/four_state_tb.sv tb/mbist_tap_tb.sv > $@

$(NETSIM_BUILD)/rtl-fault.f: $(NETSIM_BUILD)/rtl.f
	@sed 's|^tb/models/fakeram_256x64.sv$$|tb/models/faults/fakeram_256x64_stuck_bit.sv|' $< > $@

$(NETSIM_BUILD)/netlist.f: $(NETSIM_CELLS) netsim-inputs
	@printf '%s\n' $(NETSIM_TOP_NETLIST) $(NETSIM_LANE_NETLIST) $(NETSIM_CELLS) $(NETSIM_CELL_OVERRIDES) \
	  $(NETSIM_MACRO_MODELS) tb/four_state_tb.sv tb/mbist_tap_tb.sv > $@

$(NETSIM_BUILD)/netlist-fault.f: $(NETSIM_BUILD)/netlist.f
	@sed 's|^tb/models/fakeram_256x64.sv$$|tb/models/faults/fakeram_256x64_stuck_bit.sv|' $< > $@

.PHONY: FORCE_NETSIM
FORCE_NETSIM:

# Stop early on a missing netlist, and report each netlist's cells by threshold
netsim-inputs:
	@for file in $(NETSIM_TOP_NETLIST) $(NETSIM_LANE_NETLIST); do \
	  test -s $$file || { echo "netsim: missing netlist $$file"; exit 1; }; \
	  echo "netsim: $$file, $$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_R ' $$file) R, \
	$$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_L ' $$file) L, $$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_SL ' $$file) SL cells"; \
	done

# Cell models of each threshold, renamed from the kit's RVT models at run time
# The RVT copy keeps the kit's primitives and leaves out the cells that tb/models/cells
# models itself. The other copies drop the primitives, which the RVT copy defines.
$(NETSIM_BUILD)/cells/asap7_%.v: $(NETSIM_KIT_FILES) $(NETSIM_CELL_OVERRIDES)
	@mkdir -p $(@D)
	@echo "netsim: cell models for threshold $* in $@"
	@{ echo "// Generated by tools/netsim.mk from the ASAP7 kit's RVT models, renamed for threshold $*"; \
	  cat $(NETSIM_KIT_FILES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' | \
	  awk -v threshold=$* -v overrides="$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(NETSIM_CELL_OVERRIDES) | tr '\n' ' ')" ' \
	    BEGIN { count = split(overrides, names, /[ \n]+/); for (i = 1; i <= count; i++) skip[names[i]] = 1 } \
	    /^primitive / { in_udp = 1 } \
	    in_udp { if (threshold == "R") print; if ($$1 == "endprimitive") in_udp = 0; next } \
	    /^module / { name = $$2; sub(/\(.*/, "", name); if (name in skip) in_skip = 1 } \
	    in_skip { if ($$1 == "endmodule") in_skip = 0; next } \
	    { print }'; } > $@.tmp
	@mv $@.tmp $@
