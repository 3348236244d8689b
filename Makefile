# igil-CPR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Tools and lane stages
include tools/flow.mk

# Top level
-include flow/cpr_top/top.mk

.PHONY: help
help:
	@echo "Lane targets:"
	@echo "  synth-lane       synthesis of cpr_lane at the slow corner"
	@echo "  floorplan-lane   outline, pins, macros, bands, taps, grid, scan flops"
	@echo "  place-lane       placement, scan chains, repair, DEF and mode timing"
	@echo "  early-lane       early sign-off of the placed lane"
	@echo "  check-floorplan  placed lane against the floorplan and scan targets"
	@echo "  slvt             SLVT share of the lane's cells"
include ci.mk
