FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build/flow

# OUTLINE AND GRADE
# Each configuration's die, macro positions, pin ranges, clock taps and utilization window. unbrx and
# unbrx_compact lay out the 83.3 MHz grade's netlist of build/flow; unbrx_fast, in the release outline, lays out
# the 100 MHz grade's netlist of build/fast/flow against its own SDC. The macros' run-time views come from
# build/flow for all three.
CONFIG ?= unbrx
export OUTLINE_TCL = $(FLOW_DIR)/outline/$(if $(filter unbrx_fast,$(CONFIG)),unbrx,$(CONFIG)).tcl
GRADE = $(if $(filter unbrx_fast,$(CONFIG)),unbrx_fast,unbrx)
SYNTH_DIR = $(PROJECT_DIR)/build/$(if $(filter unbrx_fast,$(CONFIG)),fast/flow,flow)/synth

export DESIGN_NAME = unbrx
export DESIGN_NICKNAME = unbrx
export PLATFORM = sky130hd

# NETLIST AND CONSTRAINTS
# scan_en and scan_mode stay free in this SDC, so that repair covers both modes.
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/unbrx.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(GRADE)_flow.sdc

# MACROS
# Run-time copies: the Liberty without the 0.04 ns pin slew limit, the LEF with antenna gate area on inputs.
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAMS:%=$(BUILD_DIR)/macros/%.lef)
export ADDITIONAL_LIBS = $(SRAMS:%=$(BUILD_DIR)/macros/%.lib)
export ADDITIONAL_GDS = $(SRAMS:%=$(SRAM_HOME)/gds/%.gds)

# CORNERS
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# HOOKS
# Scan flop swap and the core_clk trunk and H-tree go in once the grid stands (after_floorplan.tcl), and the
# chains are stitched by location after global placement (after_global_place.tcl).
export POST_PDN_TCL = $(wildcard $(FLOW_DIR)/after_floorplan.tcl)
export POST_GLOBAL_PLACE_TCL = $(wildcard $(FLOW_DIR)/after_global_place.tcl)

# CLOCK TREE
# The core clock's leaf gate copies and local trees are built by script, and the tree builder makes the lane
# trees. The SDC is read again behind the tree for the port budgets, and the hook repairs setup and hold.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT_DIR)/constraints/$(GRADE)_flow.sdc
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
# Antennas are repaired in the hook with a ratio margin, in place of the flow's own repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
# The first hook holds the clock nets above the leaves to met3 and met4. The second extracts the routed wires, repairs what still fails at ss and ff, and routes the changed nets again.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/before_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export OR_SEED = 1

# ROW FILL
# Free row sites take decap, widest first, and the gaps too narrow for decap_3 take plain fill. The hook first
# puts a fill_1 beside every tie cell, since the fill step does not keep the conb_1 padding.
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill.tcl
