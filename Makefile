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
	@echo "Other targets:"
	@echo "  handoff          every hand-off view of both levels in build/handoff, read back, with MANIFEST.rst"
	@echo "  images           pictures of the placed lane and top in doc/images"
	@echo "  ci               the continuous integration checks"
	@echo "  signoff          both levels to GDS, the sign-off command on each, and the project's scripts"

# Sign-off from a clean checkout
# Both levels are built from the RTL to GDS, the sign-off command judges the
# lane and then the top, and the project's own scripts run on the final
# netlists. Its failures are the next work.
.PHONY: signoff signoff-lane signoff-top signoff-scripts
signoff: signoff-lane signoff-top signoff-scripts
	@echo "signoff: both levels and the project's scripts ran; see build/signoff/*/report.json"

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

# Pictures of both placed levels
.PHONY: images
images: picture-lane picture-top

include ci.mk
