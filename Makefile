# igil-CPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Tools and lane stages
include tools/flow.mk

# Top level
-include flow/cpr_top/top.mk

# Netlist simulations, scan chains and flat timing
include tools/netsim.mk
include tools/shift.mk
include tools/flat.mk

# Equivalence of the layout's netlists with the RTL
include tools/equiv.mk

# Hand-off views of both levels
include tools/handoff.mk

# Release 1.1 ECO on the lane
include tools/eco.mk

.PHONY: help
help:
	@echo "Lane targets:"
	@echo "  synth-lane       synthesis of cpr_lane at the slow corner"
	@echo "  floorplan-lane   outline, pins, macros, bands, taps, grid, scan flops"
	@echo "  place-lane       placement, scan chains, repair, DEF and mode timing"
	@echo "  abstract-lane    the lane's LEF and timing views for the top"
	@echo "  early-lane       early sign-off of the placed lane"
	@echo "  check-floorplan  placed lane against the floorplan and scan targets"
	@echo "  slvt             SLVT share of the lane's cells"
	@echo "Top targets:"
	@echo "  top              synthesis, floorplan and placement of cpr_top, DEF and mode timing"
	@echo "  early-top        early sign-off of the placed top"
	@echo "  record-top       run record of the placed top in runs/"
	@echo "Netlist simulations:"
	@echo "  four-state       no control output unknown after reset, RTL and final netlist"
	@echo "  mbist-tap-sim    IDCODE, BYPASS and MBIST on all 36 macros on the final netlist, and a faulty macro"
	@echo "  scan-chains      trace all 32 chains on the final netlists, balance and lockup latches"
	@echo "  shift-sim        shift a stream through every chain of the final netlist"
	@echo "  flat-timing      the top with the lanes' netlists and parasitics, every mode at SS and FF"
	@echo "  equiv-lane, equiv-top  the final netlists proved equal to the RTL"
	@echo "Release 1.1 ECO:"
	@echo "  eco-lane-placed  the lane's designed tree on the released placement, with placed reports"
	@echo "  eco-lane-abstract  the lane ECO routed, finished and its views written"
	@echo "  check-routed-lane-eco  the routed lane ECO against slack and router markers"
	@echo "  frozen-except-lane  the lane ECO's start cells sized to another width, written into its frozen table"
	@echo "  eco-top-cts      the top's tree again against the lane ECO's views"
	@echo "  eco-top-survey   clock arrivals of the placed top ECO with the routed lane ECO"
	@echo "  eco-top-finish   the top ECO routed and finished"
	@echo "  clock-survey     each cell of the core clock's tree, lane, top and flat"
	@echo "Other targets:"
	@echo "  handoff          every hand-off view of both levels in build/handoff, read back, with MANIFEST.rst"
	@echo "  handoff-eco      the same views of both ECO levels in build/handoff_eco, not signed off"
	@echo "  images           pictures of the placed lane and top in doc/images"
	@echo "  ci               the continuous integration checks"
	@echo "  signoff          release 1.1: both ECOs to GDS from release 1.0's databases, their sign-off and the project's scripts"
	@echo "  signoff-release  release 1.0: both levels to GDS, the sign-off command on each, and the project's scripts"

# Hand-off views of the release 1.1 ECO
# The ECO's finished databases stand in for the released ones. Until both
# ECO levels are signed off, these views are for integration trials only.
ECO_HANDOFF_LANE_ODB := build/cpr_lane_eco/orfs/results/asap7/cpr_lane/base/6_final.odb
ECO_HANDOFF_TOP_ODB := build/cpr_top_eco/flow/results/asap7/cpr_top/base/6_final.odb
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) handoff HANDOFF_LANE_BUILD=build/cpr_lane_eco HANDOFF_TOP_BUILD=build/cpr_top_eco \
	  HANDOFF_LANE_ODB=$(ECO_HANDOFF_LANE_ODB) HANDOFF_TOP_ODB=$(ECO_HANDOFF_TOP_ODB) HANDOFF_DIR=build/handoff_eco

# Sign-off from a clean checkout
# Release 1.1 is the signed-off design: make signoff rebuilds release 1.0's
# databases as far as the ECOs start from them, takes both ECOs to GDS, runs
# the sign-off command on each, and then the project's own scripts on the
# ECO's final netlists. signoff-release does the same for release 1.0. Its
# failures are the next work.
.PHONY: signoff signoff-release signoff-lane signoff-top signoff-scripts
signoff: signoff-eco
	@echo "signoff: release 1.0's databases rebuilt, both ECOs and the project's scripts ran; see build/signoff/*_eco/report.json"

signoff-release: signoff-lane signoff-top signoff-scripts
	@echo "signoff-release: both levels of release 1.0 and the project's scripts ran; see build/signoff/*/report.json"

signoff-lane:
	$(MAKE) check-routed-lane abstract-lane
	signoff run signoff/cpr_lane.toml

signoff-top: signoff-lane
	$(MAKE) check-routed-top
	signoff run signoff/cpr_top.toml

signoff-scripts: signoff-top
	$(MAKE) equiv-lane equiv-top
	$(MAKE) scan-chains
	$(MAKE) shift-sim
	$(MAKE) four-state
	$(MAKE) mbist-tap-sim
	$(MAKE) flat-timing

# Sign-off of the release 1.1 ECO on both levels
# Each ECO starts from the released level's database, which the targets
# above rebuild, and is judged by its own configuration. The project's
# scripts then run on the ECO's final netlists, in folders of their own.
ECO_SCRIPT_VARS = EQUIV_LANE_NETLIST=build/cpr_lane_eco/final/cpr_lane.v \
  EQUIV_TOP_NETLIST=build/cpr_top_eco/final/cpr_top.v EQUIV_ROOT=$(abspath build)/equiv_eco \
  SHIFT_LANE_NETLIST=build/cpr_lane_eco/final/cpr_lane.v SHIFT_TOP_NETLIST=build/cpr_top_eco/final/cpr_top.v \
  SHIFT_LANE_DEF=build/cpr_lane_eco/final/cpr_lane.def SHIFT_TOP_DEF=build/cpr_top_eco/final/cpr_top.def \
  SHIFT_BUILD=build/shift_eco \
  NETSIM_LANE_NETLIST=build/cpr_lane_eco/final/cpr_lane.v NETSIM_TOP_NETLIST=build/cpr_top_eco/final/cpr_top.v \
  NETSIM_BUILD=build/netsim_eco \
  FLAT_LANE_NETLIST=build/cpr_lane_eco/final/cpr_lane.v FLAT_TOP_NETLIST=build/cpr_top_eco/final/cpr_top.v \
  FLAT_LANE_SPEF_SS=build/signoff/cpr_lane_eco/parasitics/SS.spef FLAT_LANE_SPEF_FF=build/signoff/cpr_lane_eco/parasitics/FF.spef \
  FLAT_TOP_SPEF_SS=build/signoff/cpr_top_eco/parasitics/SS.spef FLAT_TOP_SPEF_FF=build/signoff/cpr_top_eco/parasitics/FF.spef \
  FLAT_BUILD=build/flat_eco

.PHONY: signoff-eco signoff-eco-lane signoff-eco-top signoff-eco-scripts
signoff-eco: signoff-eco-lane signoff-eco-top signoff-eco-scripts
	@echo "signoff-eco: both ECOs and the project's scripts ran; see build/signoff/*_eco/report.json"

signoff-eco-lane:
	$(MAKE) check-routed-lane-eco eco-lane-abstract eco-lane-start-def
	signoff run signoff/cpr_lane_eco.toml

signoff-eco-top: signoff-eco-lane
	$(MAKE) check-routed-top-eco eco-top-start-def
	signoff run signoff/cpr_top_eco.toml

signoff-eco-scripts: signoff-eco-top
	$(MAKE) $(ECO_SCRIPT_VARS) equiv-lane equiv-top
	$(MAKE) $(ECO_SCRIPT_VARS) scan-chains
	$(MAKE) $(ECO_SCRIPT_VARS) shift-sim
	$(MAKE) $(ECO_SCRIPT_VARS) four-state
	$(MAKE) $(ECO_SCRIPT_VARS) mbist-tap-sim
	$(MAKE) $(ECO_SCRIPT_VARS) flat-timing

# Frozen placement exceptions of the lane ECO
# The list is written into signoff/cpr_lane_eco.toml and committed with it;
# run this again whenever the ECO's flow changes.
ASAP7_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: frozen-except-lane
frozen-except-lane: eco-lane-finish eco-lane-start-def
	$(PYTHON) scripts/frozen_except.py --start build/cpr_lane_eco/start.def \
	  --final build/cpr_lane_eco/final/cpr_lane.def --lef $(ASAP7_CELL_LEFS) --config signoff/cpr_lane_eco.toml \
	  --reason "sized to a cell of another width by timing repair after global routing; a cell of another width cannot keep its place, and legalization moved it by the least distance"

# Pictures of both placed levels
.PHONY: images
images: picture-lane picture-top

include ci.mk
