# Bench runs in Poppy

POPPY ?= poppy
SIM_THREADS ?= 4

# File list, top and plusargs of one run, given by the caller
SIM_FILES ?=
SIM_TOP ?= cpr_top_tb
SIM_ARGS ?=

.PHONY: sim-run
sim-run:
	$(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(SIM_FILES) --top $(SIM_TOP) $(SIM_ARGS)
