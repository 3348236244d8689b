# Continuous integration targets

CI_OUT := build/signoff

# The steps run side by side where their prerequisites allow: the lane's
# sign-off checks beside its flow, then the top's beside its flow, then the
# netlist runs, equivalence and floorplan checks together. Each flow keeps
# its own pinned thread count, so four jobs stay within the cores. Each
# step's own make runs with -j1, since the stock flow's stages must run one
# after another.
CI_JOBS ?= 4

.PHONY: ci ci-steps ci-model ci-src ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow ci-equiv ci-netlist
ci:
	@echo "ci: start $$(date -u +%H:%M:%S)"
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-steps
	@echo "ci: every step passed, end $$(date -u +%H:%M:%S)"

ci-steps: ci-model ci-src ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow ci-equiv ci-netlist

# Check the reference model and the cases it wrote
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Patch a copy of the RTL and bench with the loop repair, once for every step
ci-src:
	$(MAKE) -j1 loop-src

# Run the lock, design, bench, coverage and mutant checks of the repaired lane
ci-lane-function: ci-src
	signoff run signoff/cpr_lane_loop.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-lane-function

# Take the lane to GDS, judge its placed constraints and taps and its routed
# slack and markers, then make the repair's ECO on it, judge that and write
# its views
ci-lane-flow: ci-src
	$(MAKE) -j1 place-lane
	$(MAKE) -j1 early-lane
	$(MAKE) -j1 check-routed-lane
	$(MAKE) -j1 abstract-lane
	$(MAKE) -j1 loop-synth
	$(MAKE) -j1 check-routed-lane-loop
	$(MAKE) -j1 loop-lane-abstract

# Hold both placed levels to the floorplan and scan targets
ci-floorplan: ci-lane-flow ci-top-flow
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-top-floorplan

# Run the lock, design, bench, coverage and mutant checks of the repaired top, which reads the lane's views
ci-top-function: ci-lane-flow
	signoff run signoff/cpr_top_loop.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-top-function

# Take the top to GDS against the lane's views and judge it, then merge the repaired lane
ci-top-flow: ci-lane-flow
	$(MAKE) -j1 top
	$(MAKE) -j1 early-top
	$(MAKE) -j1 check-routed-top
	$(MAKE) -j1 check-routed-top-loop

# Prove the repaired netlists of both levels equal to the patched RTL
ci-equiv: ci-top-flow
	$(MAKE) -j1 loop-equiv

# Trace and shift the chains, and run the four-state and MBIST runs, on the repaired netlists
ci-netlist: ci-top-flow
	$(MAKE) -j1 loop-scan
	$(MAKE) -j1 loop-netsim
