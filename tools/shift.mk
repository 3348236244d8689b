# Scan chain trace and shift simulation

POPPY  ?= poppy
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Level and views: top traces all 32 chains, lane the 8 segments of one lane
SHIFT_LEVEL        ?= top
SHIFT_TOP_NETLIST  ?= build/cpr_top/final/cpr_top.v
SHIFT_LANE_NETLIST ?= build/cpr_lane/final/cpr_lane.v
SHIFT_TOP_DEF      ?= build/cpr_top/final/cpr_top.def
SHIFT_LANE_DEF     ?= build/cpr_lane/final/cpr_lane.def
SHIFT_BUILD        ?= build/shift
SHIFT_THREADS      ?= 2
SHIFT_SEED         ?= 1
SHIFT_SIM_OPTIONS  ?=

SHIFT_OUT := $(SHIFT_BUILD)/$(SHIFT_LEVEL)
SHIFT_JSON := $(SHIFT_OUT)/chains.json
SHIFT_MODELS := $(SHIFT_BUILD)/models
SHIFT_CELLS := $(PLATFORM_DIR)/verilog/stdcell

ifeq ($(SHIFT_LEVEL),lane)
SHIFT_TRACE_ARGS := --lane-netlist $(SHIFT_LANE_NETLIST) --lane-def $(SHIFT_LANE_DEF)
SHIFT_NETLISTS := $(SHIFT_LANE_NETLIST)
SHIFT_MACROS := tb/models/fakeram_256x64.sv
else ifeq ($(SHIFT_LEVEL),top)
SHIFT_TRACE_ARGS := --lane-netlist $(SHIFT_LANE_NETLIST) --top-netlist $(SHIFT_TOP_NETLIST) \
  --lane-def $(SHIFT_LANE_DEF) --top-def $(SHIFT_TOP_DEF)
SHIFT_NETLISTS := $(SHIFT_LANE_NETLIST) $(SHIFT_TOP_NETLIST)
SHIFT_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
else
$(error SHIFT_LEVEL must be top or lane, not $(SHIFT_LEVEL))
endif

.PHONY: scan-chains shift-sim shift-models

# Trace every chain and write them for the bench
scan-chains:
	@mkdir -p $(SHIFT_OUT)
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_chains.py $(SHIFT_TRACE_ARGS) \
	  --json $(SHIFT_JSON) 2>&1 | tee $(SHIFT_OUT)/chains.log

# Low and super-low threshold cell models, renamed from the kit's regular ones.
# The kit ships regular-threshold models only. Its primitives are guarded by
# ifdef, so the copies compile beside the originals.
shift-models:
	@mkdir -p $(SHIFT_MODELS)
	for vt in L SL; do \
	  for group in AO INVBUF OA SEQ SIMPLE; do \
	    source=$$(ls $(SHIFT_CELLS)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(SHIFT_MODELS)/asap7sc7p5t_$${group}_$$vt.v || exit 1; \
	  done; \
	done

# Shift a random stream through every chain of the netlist at 100 MHz
shift-sim: scan-chains shift-models
	$(PYTHON) tb/scan_include.py $(SHIFT_JSON) $(SHIFT_OUT)/scan_chains.svh
	set -o pipefail; $(POPPY) sim -nospecify --threads $(SHIFT_THREADS) --build-threads $(SHIFT_THREADS) \
	  +incdir+$(SHIFT_OUT) tb/scan_shift_tb.sv \
	  $(SHIFT_CELLS)/asap7sc7p5t_*_RVT_*.v $(SHIFT_CELLS)/empty.v $(SHIFT_MODELS)/*.v \
	  $(SHIFT_MACROS) $(SHIFT_NETLISTS) --top scan_shift_tb +seed=$(SHIFT_SEED) $(SHIFT_SIM_OPTIONS) \
	  2>&1 | tee $(SHIFT_OUT)/shift.log
