# Continuous integration targets

CI_OUT := build/signoff

# The steps run side by side where their prerequisites allow: the lane's
# sign-off checks beside its flow, then the top's beside its flow, then the
# netlist runs, equivalence and floorplan checks together. Each flow keeps
# its own pinned thread count, so four jobs stay within the cores.
CI_JOBS ?= 4

.PHONY: ci ci-steps ci-model ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow ci-equiv ci-netlist
ci:
	@echo "ci: start $$(date -u +%H:%M:%S)"
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-steps
	@echo "ci: every step passed, end $$(date -u +%H:%M:%S)"

ci-steps: ci-model ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow ci-equiv ci-netlist

# Check the reference model and the cases it wrote
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Run the lock, design, bench, coverage and mutant checks of the lane
ci-lane-function:
	signoff run signoff/cpr_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-lane-function

# Take the lane to GDS, judge its placed constraints and taps and its routed
# slack and markers, and write its views
ci-lane-flow:
	$(MAKE) place-lane
	$(MAKE) early-lane
	$(MAKE) check-routed-lane
	$(MAKE) abstract-lane

# Hold both placed levels to the floorplan and scan targets
ci-floorplan: ci-lane-flow ci-top-flow
	$(MAKE) check-floorplan
	$(MAKE) check-top-floorplan

# Run the lock, design, bench, coverage and mutant checks of the top, which reads the lane's views
ci-top-function: ci-lane-flow
	signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-top-function

# Take the top to GDS against the lane's views and judge it
ci-top-flow: ci-lane-flow
	$(MAKE) top
	$(MAKE) early-top
	$(MAKE) check-routed-top

# Prove the flow's last netlists of both levels equal to the RTL
ci-equiv: ci-top-flow
	$(MAKE) equiv-lane
	$(MAKE) equiv-top

# Trace and shift the chains, and run the four-state and MBIST runs, on the final netlists
ci-netlist: ci-top-flow
	$(MAKE) scan-chains
	$(MAKE) shift-sim
	$(MAKE) four-state
	$(MAKE) mbist-tap-sim
