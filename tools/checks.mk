# SCAN SHIFT SIMULATION AND FLOORPLAN CHECK
# Both read the placed database. laypnr writes it as Verilog for the Poppy simulation and as DEF for the
# floorplan check, which runs in OpenROAD.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
OPENROAD ?= openroad
PLACED_RESULTS ?= build/flow/orfs/results/sky130hd/unbrx/base
PLACED_DB ?= $(PLACED_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(PLACED_RESULTS)/scan_chains.txt
CHECK_BUILD ?= build/clock_scan/checks

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_NAMES:%=$(SRAM_HOME)/lef/%.lef)

.PHONY: scan-sim floorplan-check

# PLACED NETLIST AND DEF
$(CHECK_BUILD)/unbrx_place.v $(CHECK_BUILD)/unbrx_place.def &: $(PLACED_DB)
	@mkdir -p $(CHECK_BUILD)
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $< $(CHECK_BUILD)/unbrx_place.v \
	  $(CHECK_BUILD)/unbrx_place.def > $(CHECK_BUILD)/export.tcl
	laypnr -no_init -threads $(THREADS) -exit $(CHECK_BUILD)/export.tcl > $(CHECK_BUILD)/export.log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/export.log; exit 1; }

# SCAN SHIFT
# UNIT_DELAY gives each flop one time unit from clock to Q. With none, a flop behind more clock cells of the
# zero-delay tree would take its neighbour's new value in the same step.
scan-sim: $(CHECK_BUILD)/unbrx_place.v $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv
	poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	  --top scan_shift_tb tests/scan/scan_shift_tb.sv $(CHECK_BUILD)/unbrx_place.v \
	  $(SRAM_NAMES:%=$(SRAM_HOME)/verilog/%.v) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $$(awk '/^chain/ { printf "+chain_length%s=%s ", $$2, $$4 }' $(SCAN_CHAINS)) \
	  > $(CHECK_BUILD)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^chain|^scan shift|^ERROR' $(CHECK_BUILD)/scan_sim.log; exit $$status

# FLOORPLAN
floorplan-check: $(CHECK_BUILD)/unbrx_place.def flow/check_floorplan.tcl flow/config.mk
	LEFS="$(CHECK_LEFS)" DEF=$(CHECK_BUILD)/unbrx_place.def CONFIG=flow/config.mk \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan check)|rror' $(CHECK_BUILD)/floorplan_check.log; exit $$status
