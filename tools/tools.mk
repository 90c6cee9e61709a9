# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_COMMAND = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# PLACE AND ROUTE
# The layout tool takes OpenROAD's commands, so the flow runs it in OpenROAD's place.
PNR_TOOL := laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_COMMAND = $(PNR_EXE) -no_init -threads $(THREADS) -exit
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# NET LAYERS
# The layout hooks source this file for the command that holds named nets to a range of layers.
export NET_LAYERS_TCL := $(CURDIR)/tools/net_layers.tcl

# SIMULATION
# The four-state runs of the testbench (make sim-four-state) take this simulator in tools/bench.sh.
FOUR_STATE_SIMULATOR := poppy
