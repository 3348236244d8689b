# Continuous integration targets

CI_OUT := build/signoff

.PHONY: ci ci-model ci-function ci-lane-flow ci-top-flow ci-floorplan
ci: ci-model ci-function ci-lane-flow ci-top-flow ci-floorplan
	@echo "ci: every step passed"

# Check the reference model and the cases it wrote
ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Run the lock, design and bench checks at both levels
ci-function:
	signoff run signoff/cpr_lane.toml --only lock,design,bench --out $(CI_OUT)/ci-lane-function
	signoff run signoff/cpr_top.toml --only lock,design,bench --out $(CI_OUT)/ci-top-function

# Take the lane through placement and judge its constraints and taps
ci-lane-flow:
	$(MAKE) place-lane
	$(MAKE) early-lane

# Take the top through placement and judge its constraints and taps
ci-top-flow:
	$(MAKE) top
	$(MAKE) early-top

# Hold the placed lane to the floorplan and scan targets
ci-floorplan:
	$(MAKE) check-floorplan
