TOP := unbrx
THREADS := 4

# CONFIGURATIONS
# unbrx is the release outline and unbrx_compact the compact one, both at the 83.3 MHz grade (core_clk 12.0 ns);
# unbrx_fast is the 100 MHz grade (10.0 ns) in the release outline. The two 83.3 MHz configurations lay out one
# synthesized netlist, which builds in build/flow with the macros' run-time views; the 100 MHz grade has its own
# design file (design_fast.json: the bench's period and the grade's RTL define), SDCs (constraints/unbrx_fast_*)
# and netlist, synthesized at 10.0 ns in build/fast/flow. Each configuration's layout, checks, sign-off run and
# hand-off views build in a folder of its own (build for unbrx, build/compact for unbrx_compact, build/fast for
# unbrx_fast). unbrx_eco1 is the metal-only ECO on unbrx's routed database, at unbrx's grade and outline, with its
# own patched sources, design file (design_eco1.json) and reference netlist, all in build/eco1 (section ECO).
# CONFIG selects the configuration of a stage; CONFIGS, those that signoff and handoff take.
CONFIGS ?= unbrx unbrx_compact unbrx_fast unbrx_eco1
CONFIG ?= unbrx
ifeq ($(filter $(CONFIG),unbrx unbrx_compact unbrx_fast unbrx_eco1),)
$(error CONFIG must be unbrx, unbrx_compact, unbrx_fast or unbrx_eco1)
endif
OUT := $(if $(filter unbrx,$(CONFIG)),build,$(if $(filter unbrx_compact,$(CONFIG)),build/compact,$(if \
  $(filter unbrx_fast,$(CONFIG)),build/fast,build/eco1)))
FAST_GRADE := $(filter unbrx_fast,$(CONFIG))
METAL_ECO := $(filter unbrx_eco1,$(CONFIG))
# The grade: its SDCs' name, design file, RTL define and core_clk period, and its netlist's folder.
GRADE := $(if $(FAST_GRADE),unbrx_fast,unbrx)
DESIGN_FILE := $(if $(FAST_GRADE),design_fast.json,$(if $(METAL_ECO),design_eco1.json,design.json))
RTL_DEFINES := $(if $(FAST_GRADE),UNBRX_FAST)
CORE_PERIOD_NS := $(if $(FAST_GRADE),10.0,12.0)
SHARED := build/flow
SYNTH_OUT := $(if $(FAST_GRADE),build/fast/flow,$(if $(METAL_ECO),build/eco1/flow,build/flow))
BUILD := $(OUT)/flow
STAMPS := $(BUILD)/stamps
OUTLINE := flow/outline/$(if $(FAST_GRADE)$(METAL_ECO),unbrx,$(CONFIG)).tcl
export CONFIG DESIGN_FILE RTL_DEFINES CORE_PERIOD_NS

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# INPUTS
# The ECO's RTL is the patched copy that eco-src writes (section ECO SOURCES), file for file. Its simulations,
# unit benches and equivalence reference take that copy too, and its placement and scan chains are unbrx's.
RTL_SOURCES := $(patsubst rtl/%,$(if $(METAL_ECO),build/eco1/src/rtl,rtl)/%,$(sort $(wildcard rtl/*.sv)))
ifneq ($(METAL_ECO),)
UNIT_SOURCES := $(RTL_SOURCES)
PLACED_RESULTS := build/flow/orfs/results/sky130hd/$(TOP)/base
export RTL_SOURCES
export BENCH_RTL := build/eco1/src/rtl
endif
RTL_PARAMETERS ?=
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
# The hooks source further scripts of flow/, so every layout script counts for both stages, but for the
# reports, which run on the stage's result.
REPORT_SCRIPTS := flow/report.tcl flow/image.tcl flow/check_floorplan.tcl flow/gray_buses.tcl flow/mode_sdc.tcl \
  flow/slack_by_unit.tcl flow/spare_reach.tcl
TREE_SCRIPTS := flow/cts.tcl flow/clock_gates.tcl flow/clock_local.tcl flow/clock_fit.tcl flow/after_cts.tcl flow/clock_skew.tcl \
  flow/cts_report.tcl flow/check_placed.tcl
STAGE_SCRIPTS := flow/before_global_route.tcl flow/after_global_route.tcl flow/before_detail_route.tcl \
  flow/clock_layers.tcl flow/eco.tcl flow/fill.tcl flow/extract.tcl flow/abstract.tcl
# The metal-only ECO's scripts run on the routed database only (section ECO).
METAL_ECO_SCRIPTS := $(wildcard flow/eco1*.tcl)
LAYOUT_SCRIPTS := flow/config.mk $(OUTLINE) $(filter-out $(REPORT_SCRIPTS) $(TREE_SCRIPTS) $(STAGE_SCRIPTS) \
  $(METAL_ECO_SCRIPTS),$(sort $(wildcard flow/*.tcl)))

CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LIBS := $(SRAMS:%=$(SHARED)/macros/%.lib)
MACRO_LEFS := $(SRAMS:%=$(SHARED)/macros/%.lef)
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkdlybuf*

ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT) CONFIG=$(CONFIG) $(FLOW_TOOL_ARGS)

.PHONY: all synth floorplan place report clean FORCE
all: $(if $(METAL_ECO),eco,place)

# STAMPS
# A stage reruns only when the content of its inputs changes: each stamp is rewritten only when the hash of
# its files and settings differs from the last one. The stamps of a configuration's stages lie in its build
# folder, those of synthesis in build/flow. Each call writes its own temporary file, since two configurations'
# builds may check the synthesis stamp at once.
define stamp
$(or $(4),$(STAMPS))/$(1).hash: $(2) FORCE
	@mkdir -p $(or $(4),$(STAMPS))
	@new=$$@.$$$$$$$$; { echo '$(3)'; cat $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

# MACRO VIEWS
# Run-time copies only. The Liberty loses the 0.04 ns slew limit on address and mask pins, which no cell
# meets, and every LEF input pin gets an antenna gate area, which the kit's LEF lacks.
$(SHARED)/macros/%.lib: $(SRAM_HOME)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -v 'max_transition *: *0.04 *;' $< > $@

$(SHARED)/macros/%.lef: $(SRAM_HOME)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
# One netlist for each grade: the 83.3 MHz one in build/flow for unbrx and unbrx_compact, the 100 MHz one in
# build/fast/flow, each against its grade's flow SDC and with its grade's RTL define.
$(eval $(call stamp,synth,$(RTL_SOURCES) $(CONSTRAINTS) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS),$(SYNTH_VERSION) $(RTL_SOURCES) $(RTL_PARAMETERS) $(DONT_USE)$(if $(RTL_DEFINES), $(RTL_DEFINES)),$(SYNTH_OUT)/stamps))

synth: $(SYNTH_OUT)/synth/$(TOP).v
$(SYNTH_OUT)/synth/$(TOP).v: $(SYNTH_OUT)/stamps/synth.hash
	@mkdir -p $(@D) $(SYNTH_OUT)/reports
	TOP=$(TOP) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	RTL_PARAMETERS="$(RTL_PARAMETERS)" SDC=constraints/$(GRADE)_flow.sdc REPORT_DIR=$(SYNTH_OUT)/reports NETLIST=$@.new \
	$(SYNTH_COMMAND) > $(SYNTH_OUT)/reports/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/reports/synth.log; exit 1; }
	mv $@.new $@
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_OUT)/reports/synth_results.txt
	@grep '^core_clk ' $(SYNTH_OUT)/reports/synth_clocks.txt

# The grade's netlist must be synthesized against its own core_clk period.
synth-period: $(SYNTH_OUT)/synth/$(TOP).v
	@awk -v period=$(CORE_PERIOD_NS) '$$1 == "core_clk" { found = 1; printf "synth period: core_clk %s ns in %s, grade %s ns\n", \
	  $$2, FILENAME, period; exit ($$2 + 0 != period + 0) } END { if (!found) { print "synth period: no core_clk"; exit 1 } }' \
	  $(SYNTH_OUT)/reports/synth_clocks.txt

# FLOORPLAN
# Die, macros, pins, taps and grid. The netlist and the flow SDC enter the flow as its synthesis results.
$(eval $(call stamp,floorplan,$(SYNTH_OUT)/synth/$(TOP).v $(CONSTRAINTS) $(LAYOUT_SCRIPTS),$(PNR_VERSION)))

floorplan: $(ORFS_RESULTS)/2_floorplan.odb
$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_OUT)/synth/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/$(GRADE)_flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# PLACEMENT
$(eval $(call stamp,place,$(ORFS_RESULTS)/2_floorplan.odb $(LAYOUT_SCRIPTS),$(PNR_VERSION)))

place: $(BUILD)/reports/place_timing.txt
$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-place

# PLACED TIMING AND PICTURE
# Setup and hold at ss_100C_1v60 in functional mode, from placement parasitics. The picture comes from
# OpenROAD, which reads the layout as DEF.
$(BUILD)/reports/place_timing.txt: $(ORFS_RESULTS)/3_place.odb flow/report.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(@D)
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< SDC=constraints/$(GRADE)_func.sdc LIBS="$(SLOW_LIB) $(MACRO_LIBS)" DEF=$(BUILD)/$(TOP)_place.def \
	REPORT_DIR=$(@D) $(PNR_COMMAND) flow/report.tcl > $(BUILD)/reports/place_report.log 2>&1 || { tail -20 $(BUILD)/reports/place_report.log; exit 1; }
	@cat $@

report: $(BUILD)/reports/place_timing.txt
	LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" DEF=$(BUILD)/$(TOP)_place.def IMAGE=runs/$(CONFIG)_place.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl
	convert runs/$(CONFIG)_place.png -resize 800x -strip runs/$(CONFIG)_place_small.png

clean:
	rm -rf $(BUILD) $(CTS_BUILD)

include tools/checks.mk
include tools/eqcheck.mk
include flow/cts.mk
include flow/route.mk

# PLACED DESIGN CHECK
# The flow through placement fails on an unconstrained endpoint, a constraint that matches nothing, a macro out
# of place or an unconnected supply.
placed-check: $(ORFS_RESULTS)/3_place.odb flow/check_placed.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(BUILD)/checks
	STAGE_DB=$< SDC=constraints/$(GRADE)_func.sdc LIBS="$(SLOW_LIB) $(MACRO_LIBS)" \
	  $(PNR_COMMAND) flow/check_placed.tcl > $(BUILD)/checks/placed_check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|placed check)' $(BUILD)/checks/placed_check.log; \
	  unmatched=$$(grep -ciE 'not found|matches nothing|no objects' $(BUILD)/checks/placed_check.log); \
	  if [ $$unmatched -gt 0 ]; then grep -iE 'not found|matches nothing|no objects' $(BUILD)/checks/placed_check.log | head; \
	    echo "FAIL $$unmatched SDC names match nothing"; exit 1; fi; exit $$status

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the placed DEF.
early: $(BUILD)/$(TOP)_place.def
	signoff run signoff/$(CONFIG).toml --early $< --out $(OUT)/signoff/early

# BENCH
# The testbench, the lock and the design description, coverage since RTL freeze, and mutants.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/$(CONFIG).toml --only $(BENCH_CHECKS) --out $(OUT)/signoff/bench

# SIZING RULE
# HYPOTHESES takes 1, 2 or 4 only: elaboration with 3 must stop, with 1 it must pass. Both elaborate the grade's RTL.
hypotheses-check:
	@mkdir -p $(OUT)/checks
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $(RTL_DEFINES:%=-D%) \
	  --top-module unbrx -GHYPOTHESES=1 \
	  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(SRAM_HOME)/verilog/*_32x512_8.v $(SRAM_HOME)/verilog/*_32x256_8.v $(RTL_SOURCES) > $(OUT)/checks/hypotheses_1.log 2>&1
	! verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $(RTL_DEFINES:%=-D%) \
	  --top-module unbrx -GHYPOTHESES=3 \
	  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  $(SRAM_HOME)/verilog/*_32x512_8.v $(SRAM_HOME)/verilog/*_32x256_8.v $(RTL_SOURCES) > $(OUT)/checks/hypotheses_3.log 2>&1
	@grep -m1 hypotheses_must_be $(OUT)/checks/hypotheses_3.log

# MODEL
model-test:
	python3 -m pytest -q model

# CONTINUOUS INTEGRATION
# Each check runs in turn with its log in build/ci; the last line counts them.
# The compact configuration runs through placement and its checks there, and the 100 MHz grade through
# synthesis at 10.0 ns, placement and the early sign-off checks. The metal-only ECO's patches are applied to a
# copy of the sources, whose model tests, unit benches, four-state bench and sign-off bench run here; its layout
# and the long overrun run are left to make signoff.
CI_CHECKS ?= model-test hypotheses-check unit-tests marker-latency align-seeds-ci gate-check group-gate-check \
  sram-access sim-four-state top-tests bench synth-period place placed-check early floorplan-check scan-sim eqcheck \
  compact-place compact-placed-check compact-early compact-floorplan-check \
  fast-synth-period fast-place fast-placed-check fast-early \
  eco-model-test eco-unit-tests eco-sim-four-state eco-bench
ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > build/ci/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$check ($$(( $$(date +%s) - start )) s)"; tail -25 build/ci/$$check.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

compact-%:
	$(MAKE) --no-print-directory CONFIG=unbrx_compact $*

fast-%:
	$(MAKE) --no-print-directory CONFIG=unbrx_fast $*

.PHONY: placed-check early bench hypotheses-check model-test ci synth-period

# TESTBENCH
# Every run of the bench in Verilator, and again in the four-state simulator, where no control output may be
# unknown after reset. The runs, core_clk's period and the RTL defines come from the grade's design file.
sim:
	BENCH_BUILD=$(OUT)/bench bash tools/bench.sh

sim-four-state:
	SIMULATOR=$(FOUR_STATE_SIMULATOR) BENCH_BUILD=$(OUT)/bench4 bash tools/bench.sh

.PHONY: sim sim-four-state

# TOP-LEVEL RUNS OF THEIR OWN
# Benches in tests/top, each holding one unbrx and working through its ports, in Verilator at the grade's period.
# A run is TOP:PLUSARGS, with the plusargs as tools/bench.sh takes them, and TOP a module of one of those files.
TOP_RUNS ?= lane_slip_tb:test=slip,seed=1 lane_slip_tb:test=repeat,seed=2 engine_busy_tb:test=busy,seed=1 \
  header_drop_tb:test=header_drop queue_depth_tb:test=queue_depth queue_depth_tb:test=queue_depth,hold_engine \
  queue_depth_p2_tb:test=queue_depth_p2 queue_depth_p2_tb:test=queue_depth_p2,hold_engine \
  queue_depth_p1_tb:test=queue_depth_p1
top-tests:
	@failed=0; for run in $(TOP_RUNS); do \
	  bench=$${run%%:*}; file=$$(grep -l "^module $$bench\b" tests/top/*.sv | head -1); \
	  [ -n "$$file" ] || { echo "top-level runs: no bench $$bench"; failed=$$((failed + 1)); continue; }; \
	  BENCH_TOP=$$bench BENCH_EXTRA=$$file BENCH_BUILD=$(OUT)/top/$$bench DESIGN_FILE=$(DESIGN_FILE) \
	    bash tools/bench.sh $${run#*:} || failed=$$((failed + 1)); \
	done; echo "top-level runs: $$failed failed"; [ $$failed -eq 0 ]

.PHONY: top-tests

# SIGN-OFF
# The layout to GDS from the committed files, the project's own scripts on it, then the sign-off command in
# every mode and corner, for each configuration of CONFIGS in turn. Each own script runs even when another
# fails. A miss that tb/pending lists as CONFIG:SCRIPT is open, any other fails the target.
FINAL_DB := $(CTS_RESULTS)/6_final.odb
FINAL_CHECKS ?= $(FINAL)/checks
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which the record check holds later runs to.
SIGNOFF_ARGS ?=
OWN_CHECKS ?= route-clocks gray-check marker-latency align-seeds gate-check group-gate-check sram-access \
  scan-sim-final sim-four-state top-tests floorplan-check-final eqcheck-final

scan-sim-final: $(FINAL_DB)
	$(MAKE) --no-print-directory scan-sim PLACED_DB=$(FINAL_DB) CHECK_BUILD=$(FINAL_CHECKS)

floorplan-check-final: $(FINAL_DB)
	$(MAKE) --no-print-directory floorplan-check PLACED_DB=$(FINAL_DB) CHECK_BUILD=$(FINAL_CHECKS)

own-checks: final spef
	@mkdir -p $(OUT)/own; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(OUT)/own/$$check.log 2>&1; then \
	    echo "PASS $(CONFIG) $$check ($$(( $$(date +%s) - start )) s)"; \
	  elif grep -q "^$(CONFIG):$$check " tb/pending 2>/dev/null; then \
	    echo "OPEN $(CONFIG) $$check ($$(( $$(date +%s) - start )) s): $$(grep "^$(CONFIG):$$check " tb/pending | sed 's/^[^ ]* *//')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $(CONFIG) $$check ($$(( $$(date +%s) - start )) s)"; tail -15 $(OUT)/own/$$check.log; \
	  fi; \
	done; \
	echo "own scripts of $(CONFIG): $$failed failed"; [ $$failed -eq 0 ]

signoff-config: final
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(OUT)/signoff/full || status=1; \
	exit $$status

signoff:
	@status=0; for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory CONFIG=$$config signoff-config || status=1; \
	done; exit $$status

.PHONY: scan-sim-final floorplan-check-final own-checks signoff-config signoff

# SETUP ENDPOINTS BY UNIT
# Functional setup at ss against the grade's SDC, by default on the routed database with its extracted SPEF.
# SLACK_DB, SLACK_SPEF (empty for placement estimates) and SLACK_SDC time another stage, layout or grade, and
# SLACK_MARGIN lists the endpoints under that slack too. SLACK_IDEAL=1 times a placed database with ideal clocks.
SLACK_DB ?= $(FINAL_DB)
SLACK_SPEF ?= $(FINAL)/$(TOP)_ss.spef
SLACK_SDC ?= constraints/$(GRADE)_func.sdc
SLACK_MARGIN ?= 0.0
SLACK_IDEAL ?= 0
SLACK_REPORT ?= $(OUT)/timing/slack_by_unit.txt

slack-by-unit: flow/slack_by_unit.tcl
	@mkdir -p $(dir $(SLACK_REPORT))
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(SLACK_DB) SPEF=$(SLACK_SPEF) SDC=$(SLACK_SDC) SLACK_MARGIN=$(SLACK_MARGIN) IDEAL_CLOCKS=$(SLACK_IDEAL) \
	  LIBS="$(SLOW_LIB) $(MACRO_LIBS)" REPORT=$(SLACK_REPORT) \
	  $(PNR_COMMAND) flow/slack_by_unit.tcl > $(SLACK_REPORT:.txt=.log) 2>&1 || { tail -20 $(SLACK_REPORT:.txt=.log); exit 1; }
	@sed -n '1,/^$$/p' $(SLACK_REPORT)

.PHONY: slack-by-unit

# SPARE CLUSTER REACH
# A report: each register's distance to its nearest spare cluster on the routed database (or REACH_DB), with the
# registers beyond the plan's 150 um.
REACH_DB ?= $(FINAL_DB)
REACH_REPORT ?= $(OUT)/reports/spare_reach.txt

spare-reach: flow/spare_reach.tcl
	@mkdir -p $(dir $(REACH_REPORT))
	STAGE_DB=$(REACH_DB) REPORT=$(REACH_REPORT) $(PNR_COMMAND) flow/spare_reach.tcl > $(REACH_REPORT:.txt=.log) 2>&1 \
	  || { tail -20 $(REACH_REPORT:.txt=.log); exit 1; }
	@head -1 $(REACH_REPORT)

.PHONY: spare-reach

# ECO SOURCES
# The metal-only ECO's RTL, model and bench are the released files with the patches of eco/unbrx_eco1 applied,
# in name order, to a copy in build/eco1/src. A file is rewritten only when its content changes, so the stamps
# of later stages see the copy as unchanged.
ECO_NAME := unbrx_eco1
ECO_SRC := build/eco1/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := rtl model tb tests

eco-src: $(ECO_PATCHES)
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep . && { echo "eco-src: rejected hunks"; exit 1; } || true

.PHONY: eco-src

# ECO (unbrx_eco1)
# The metal-only ECO rewires free spare cells of unbrx's routed database: DETECT_OVERRUN's two counters saturate,
# and METAL_REVISION reads 1. Its final database, DEF, netlist and GDS stand where a routed build's would (in
# build/eco1/cts), so that extraction, the routed reports, the own checks and the hand-off views take it as they
# take a routed build. The patched RTL is synthesized as unbrx's is, in build/eco1/flow, as the reference for
# equivalence. unbrx itself, with its parasitics, is brought up to date first by its own rules.
ECO_BASE_RESULTS := build/cts/orfs/results/sky130hd/$(TOP)/base
ECO_START_DEF := build/flow/final/$(TOP).def
ECO_WORK := $(OUT)/eco
ECO_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
ECO_SCRIPTS := flow/eco1_access.tcl flow/eco1_hold.tcl flow/eco1.tcl flow/eco1_route.tcl flow/eco1_splice.tcl
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CTS_WORK) NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT) CONFIG=unbrx $(FLOW_TOOL_ARGS)

ifneq ($(METAL_ECO),)
.PHONY: eco eco-base eco-paths eco-lef-check

$(RTL_SOURCES): eco-src ;

sim sim-four-state gate-check group-gate-check sram-access: eco-src

eco-base:
	$(MAKE) --no-print-directory CONFIG=unbrx final spef

$(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_START_DEF): eco-base ;

$(eval $(call stamp,eco,$(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_START_DEF) \
  $(ECO_SCRIPTS) $(ECO_LEFS),$(PNR_VERSION)))

# PROBE, EDIT, ROUTE AND SPLICE
# The router first lists the open pins of spares and revision cells that it cannot reach past the base's wires.
# The netlist is then changed on a copy of the routed database, and the touched nets lose their wires. They are
# routed in a session of their own from DEF, which holds every other net, and their new wires are then written
# into the patched database, which the flow's final report takes.
$(CTS_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_WORK) $(@D)
	rm -f $@ $(ECO_WORK)/record.txt
	LEFS="$(ECO_LEFS)" BASE_DEF=$(ECO_START_DEF) UNREACHABLE_PINS=$(ECO_WORK)/unreachable_pins.txt REPORT_DIR=$(ECO_WORK) \
	  $(PNR_COMMAND) flow/eco1_access.tcl > $(ECO_WORK)/access.log 2>&1 || { tail -20 $(ECO_WORK)/access.log; exit 1; }
	BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb LIBS="$(SLOW_LIB) $(MACRO_LIBS)" \
	  UNREACHABLE_PINS=$(ECO_WORK)/unreachable_pins.txt PATCHED_DB=$(ECO_WORK)/patched.odb \
	  PATCHED_DEF=$(ECO_WORK)/patched.def TOUCHED_NETS=$(ECO_WORK)/touched_nets.txt RECORD=$(ECO_WORK)/record.txt \
	  $(PNR_COMMAND) flow/eco1.tcl > $(ECO_WORK)/eco1.log 2>&1 || { tail -20 $(ECO_WORK)/eco1.log; exit 1; }
	LEFS="$(ECO_LEFS)" PATCHED_DEF=$(ECO_WORK)/patched.def TOUCHED_NETS=$(ECO_WORK)/touched_nets.txt \
	  ROUTED_DEF=$(ECO_WORK)/routed.def REPORT_DIR=$(ECO_WORK) \
	  $(PNR_COMMAND) flow/eco1_route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	PATCHED_DB=$(ECO_WORK)/patched.odb ROUTED_DEF=$(ECO_WORK)/routed.def \
	  BASE_DEF=$(ECO_START_DEF) TOUCHED_NETS=$(ECO_WORK)/touched_nets.txt ECO_DEF=$(ECO_WORK)/$(CONFIG).def \
	  RECORD=$(ECO_WORK)/record.txt REPORT_DIR=$(ECO_WORK) OUTPUT_DB=$@.new \
	  $(PNR_COMMAND) flow/eco1_splice.tcl > $(ECO_WORK)/splice.log 2>&1 || { tail -20 $(ECO_WORK)/splice.log; exit 1; }
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	mv $@.new $@
	@cat $(ECO_WORK)/record.txt

# FINISH
# The flow's final report writes the database, DEF and netlist, and its GDS merge the layout, as for unbrx.
$(CTS_RESULTS)/6_final.odb $(CTS_RESULTS)/6_final.def $(CTS_RESULTS)/6_final.v &: $(CTS_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report

$(CTS_RESULTS)/6_final.gds: $(CTS_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

eco: synth final spef
	@cat $(ECO_WORK)/record.txt

# PATHS OF THE ECO
# Setup and hold at ss and ff into the counters and from them, on unbrx and on the ECO, each with its own
# extracted parasitics.
eco-paths: spef flow/eco1_paths.tcl constraints/$(GRADE)_func.sdc
	@status=0; for layout in base eco; do for corner in ss ff; do \
	  if [ $$layout = base ]; then db=$(ECO_BASE_RESULTS)/6_final.odb; spef=$(dir $(ECO_START_DEF))$(TOP)_$$corner.spef; \
	  else db=$(FINAL_DB); spef=$(FINAL)/$(TOP)_$$corner.spef; fi; \
	  if [ $$corner = ss ]; then lib=$(SLOW_LIB); else lib=$(FAST_LIB); fi; \
	  report=$(ECO_WORK)/paths_$${layout}_$$corner.txt; \
	  STAGE_DB=$$db SPEF=$$spef SDC=constraints/$(GRADE)_func.sdc LIBS="$$lib $(MACRO_LIBS)" REPORT=$$report \
	    $(PNR_COMMAND) flow/eco1_paths.tcl > $${report%.txt}.log 2>&1 || { tail -20 $${report%.txt}.log; status=1; }; \
	  echo "$$layout at $$corner:"; sed -n '/^WORST/q;p' $$report; \
	done; done; exit $$status

# HAND-OFF LEF
# The chip top swaps GDS, netlist, SPEF and Liberty only, so the ECO's abstract must equal unbrx's.
ECO_LEF_REFERENCE ?= build/handoff/$(TOP).lef

eco-lef-check: $(HANDOFF)/$(TOP).lef
	$(if $(filter build/handoff/$(TOP).lef,$(ECO_LEF_REFERENCE)),$(MAKE) --no-print-directory CONFIG=unbrx $(ECO_LEF_REFERENCE))
	@[ -s $(ECO_LEF_REFERENCE) ] || { echo "lef check: FAIL, no $(ECO_LEF_REFERENCE)"; exit 1; }
	@ours=$$(sha256sum < $(HANDOFF)/$(TOP).lef | cut -d' ' -f1); \
	  reference=$$(sha256sum < $(ECO_LEF_REFERENCE) | cut -d' ' -f1); \
	  echo "lef check: $(HANDOFF)/$(TOP).lef $$ours"; echo "lef check: $(ECO_LEF_REFERENCE) $$reference"; \
	  if [ "$$ours" = "$$reference" ]; then echo "lef check: equal"; else echo "lef check: FAIL, the LEFs differ"; exit 1; fi

handoff-config: eco-lef-check

# HAND-OFF SDC
# The ECO keeps unbrx's constraints, so its SDC views are unbrx's. The reference pins for the mean clock arrival
# that they name are registers of both netlists, and the ECO's own timing session would only pick another
# register within picoseconds of the same mean.
$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_capture.sdc: $(HANDOFF)/%: FORCE
	$(MAKE) --no-print-directory CONFIG=unbrx build/handoff/$*
	@mkdir -p $(@D)
	cmp -s build/handoff/$* $@ || cp build/handoff/$* $@

own-checks signoff-config: synth
endif

# ECO TESTS
# The ECO's model tests, unit benches and testbench runs, on the patched copy of the sources and at unbrx's grade.
# The unit benches run from the copy's root, so each is its patched bench of tests/unit, and the detector's bench
# adds its overrun run. eco-overrun drives the lost-detection count through the ports past 65,535, which takes
# 344 blocks (5.8 million core cycles, about a minute in Verilator), too long for the design file's runs.
ECO_TESTS := build/eco1/tests
ECO_UNIT_RUNS := $(UNIT_RUNS) detector_tb+overrun

eco-model-test: eco-src
	python3 -m pytest -q $(ECO_SRC)/model

eco-unit-tests: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/checks.mk unit-tests OUT=$(CURDIR)/$(ECO_TESTS) \
	  CORE_PERIOD_NS=12.0 RTL_DEFINES= UNIT_RUNS="$(ECO_UNIT_RUNS)"

eco-sim: eco-src
	BENCH_RTL=$(ECO_SRC)/rtl $(MAKE) --no-print-directory CONFIG=unbrx OUT=$(ECO_TESTS) DESIGN_FILE=design_eco1.json sim

eco-sim-four-state: eco-src
	BENCH_RTL=$(ECO_SRC)/rtl $(MAKE) --no-print-directory CONFIG=unbrx OUT=$(ECO_TESTS) DESIGN_FILE=design_eco1.json \
	  sim-four-state

eco-overrun: eco-src
	BENCH_BUILD=$(ECO_TESTS)/bench BENCH_RTL=$(ECO_SRC)/rtl DESIGN_FILE=design_eco1.json \
	  bash tools/bench.sh test=overrun,blocks=344

eco-tests: eco-model-test eco-unit-tests eco-sim eco-sim-four-state eco-overrun

# The sign-off command's lock, design and bench checks on the patched copy.
eco-bench: eco-src
	$(MAKE) --no-print-directory CONFIG=unbrx_eco1 bench BENCH_CHECKS=lock,design,bench

# The ECO's own scripts add its model tests, unit benches and the long overrun run; its bench and four-state runs
# are the own scripts' sim-four-state and the sign-off command's bench on the patched copy.
ifneq ($(METAL_ECO),)
OWN_CHECKS += eco-model-test eco-unit-tests eco-overrun
endif

.NOTPARALLEL: eco-tests
.PHONY: eco-model-test eco-unit-tests eco-sim eco-sim-four-state eco-overrun eco-tests eco-bench
