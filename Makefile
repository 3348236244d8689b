# igil-CPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Tools and lane stages
include tools/flow.mk

# Top level
-include flow/cpr_top/top.mk

# Frequency loop repair, an ECO on the release's layouts
include tools/loop.mk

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
	@echo "  signoff          both levels to GDS with the loop repair's ECO, the sign-off command on each, and the project's scripts"
	@echo "  release-1.2      both levels of release 1.2 to GDS and the sign-off command on each"
	@echo "Loop repair targets:"
	@echo "  loop-src, loop-synth       the patched RTL and bench, and the repaired lane's synthesis"
	@echo "  loop-lane, loop-top        the ECO on the routed lane, and the top with the repaired lane"
	@echo "  check-routed-top-loop      the repaired top's routed slack and markers"
	@echo "  check-routed-lane-loop     the repaired lane's routed slack and markers"
	@echo "  loop-equiv, loop-scan, loop-netsim, loop-flat, loop-handoff  the project's scripts on the repaired netlists"

# Sign-off from a clean checkout
# Both levels are built from the release's RTL to GDS, the frequency loop
# repair goes in as an ECO on both, the sign-off command judges the repaired
# lane and then the repaired top, and the project's own scripts run on their
# netlists. Its failures are the next work.
.PHONY: signoff signoff-lane signoff-top signoff-scripts release-1.2
signoff: signoff-lane signoff-top signoff-scripts
	@echo "signoff: both levels and the project's scripts ran; see build/signoff/*_loop/report.json"

signoff-lane:
	$(MAKE) check-routed-lane abstract-lane loop-src loop-synth check-routed-lane-loop loop-lane-abstract
	signoff run signoff/cpr_lane_loop.toml

signoff-top: signoff-lane
	$(MAKE) check-routed-top check-routed-top-loop
	signoff run signoff/cpr_top_loop.toml

signoff-scripts: signoff-top
	$(MAKE) loop-equiv
	$(MAKE) loop-scan
	$(MAKE) loop-netsim
	$(MAKE) loop-flat

# Release 1.2 as it was signed off, without the repair
release-1.2:
	$(MAKE) check-routed-lane abstract-lane
	signoff run signoff/cpr_lane.toml
	$(MAKE) check-routed-top
	signoff run signoff/cpr_top.toml

# Pictures of both placed levels
.PHONY: images
images: picture-lane picture-top

include ci.mk
