# Continuous integration targets

CI_OUT := build/signoff

.PHONY: ci ci-model ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow
ci: ci-model ci-lane-function ci-lane-flow ci-floorplan ci-top-function ci-top-flow
	@echo "ci: every step passed"

# Check the reference model and the cases it wrote
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Run the lock, design, bench, coverage and mutant checks of the lane
ci-lane-function:
	signoff run signoff/cpr_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-lane-function

# Take the lane through placement, judge its constraints and taps, write its views
ci-lane-flow:
	$(MAKE) place-lane
	$(MAKE) early-lane
	$(MAKE) abstract-lane

# Hold the placed lane to the floorplan and scan targets
ci-floorplan: ci-lane-flow
	$(MAKE) check-floorplan

# Run the lock, design, bench, coverage and mutant checks of the top, which reads the lane's views
ci-top-function: ci-lane-flow
	signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-top-function

# Take the top through placement against the lane's views and judge it
ci-top-flow: ci-lane-flow
	$(MAKE) top
	$(MAKE) early-top
