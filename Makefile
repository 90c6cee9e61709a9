TOP := unbrx
THREADS := 4

# CONFIGURATIONS
# unbrx is the release outline and unbrx_compact the compact one, both at the 83.3 MHz grade (core_clk 12.0 ns);
# unbrx_fast is the 100 MHz grade (10.0 ns) in the release outline. The two 83.3 MHz configurations lay out one
# synthesized netlist, which builds in build/flow with the macros' run-time views; the 100 MHz grade has its own
# design file (design_fast.json: the bench's period and the grade's RTL define), SDCs (constraints/unbrx_fast_*)
# and netlist, synthesized at 10.0 ns in build/fast/flow. Each configuration's layout, checks, sign-off run and
# hand-off views build in a folder of its own (build for unbrx, build/compact for unbrx_compact, build/fast for
# unbrx_fast). CONFIG selects the configuration of a stage; CONFIGS, those that signoff and handoff take.
CONFIGS ?= unbrx unbrx_compact unbrx_fast
CONFIG ?= unbrx
ifeq ($(filter $(CONFIG),unbrx unbrx_compact unbrx_fast),)
$(error CONFIG must be unbrx, unbrx_compact or unbrx_fast)
endif
OUT := $(if $(filter unbrx,$(CONFIG)),build,$(if $(filter unbrx_compact,$(CONFIG)),build/compact,build/fast))
FAST_GRADE := $(filter unbrx_fast,$(CONFIG))
# The grade: its SDCs' name, design file, RTL define and core_clk period, and its netlist's folder.
GRADE := $(if $(FAST_GRADE),unbrx_fast,unbrx)
DESIGN_FILE := $(if $(FAST_GRADE),design_fast.json,design.json)
RTL_DEFINES := $(if $(FAST_GRADE),UNBRX_FAST)
CORE_PERIOD_NS := $(if $(FAST_GRADE),10.0,12.0)
SHARED := build/flow
SYNTH_OUT := $(if $(FAST_GRADE),build/fast/flow,build/flow)
BUILD := $(OUT)/flow
STAMPS := $(BUILD)/stamps
OUTLINE := flow/outline/$(if $(FAST_GRADE),unbrx,$(CONFIG)).tcl
export CONFIG DESIGN_FILE RTL_DEFINES CORE_PERIOD_NS

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# INPUTS
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
RTL_PARAMETERS ?=
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
# The hooks source further scripts of flow/, so every layout script counts for both stages, but for the
# reports, which run on the stage's result.
REPORT_SCRIPTS := flow/report.tcl flow/image.tcl flow/check_floorplan.tcl flow/gray_buses.tcl flow/mode_sdc.tcl \
  flow/slack_by_unit.tcl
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
all: place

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
# synthesis at 10.0 ns, placement and the early sign-off checks.
CI_CHECKS ?= model-test hypotheses-check unit-tests marker-latency align-seeds-ci gate-check group-gate-check \
  sram-access sim-four-state bench synth-period place placed-check early floorplan-check scan-sim eqcheck \
  compact-place compact-placed-check compact-early compact-floorplan-check \
  fast-synth-period fast-place fast-placed-check fast-early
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
	SIMULATOR=poppy BENCH_BUILD=$(OUT)/bench4 bash tools/bench.sh

.PHONY: sim sim-four-state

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
  scan-sim-final sim-four-state floorplan-check-final eqcheck-final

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
