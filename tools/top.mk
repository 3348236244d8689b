# Top level tool settings

# Synthesis
TOP_SYNTH_TOOL   ?= gatesyn
TOP_SYNTH_EFFORT ?= high
TOP_SYNTH_RUN     = $(TOP_SYNTH_TOOL) $(TOP_PROJECT_DIR)/tools/top_synth.tcl

# Place and route
# The stock flow runs on laypnr through OPENROAD_EXE; threads are pinned so
# that runs repeat.
TOP_PNR_EXE     ?= /usr/local/bin/laypnr
TOP_THREADS     ?= 4
TOP_PNR_RUN      = $(TOP_PNR_EXE) -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_FLOW_TOOLS   = OPENROAD_EXE=$(TOP_PNR_EXE) NUM_CORES=$(TOP_THREADS)
