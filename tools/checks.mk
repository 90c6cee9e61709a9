# SCAN SHIFT SIMULATION AND FLOORPLAN CHECK
# Both read the placed database by default. laypnr writes it as Verilog for the Poppy simulation and as DEF for
# the floorplan check, which runs in OpenROAD.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
OPENROAD ?= openroad
TOP ?= unbrx
CONFIG ?= unbrx
OUT ?= build
PLACED_RESULTS ?= $(OUT)/flow/orfs/results/sky130hd/unbrx/base
PLACED_DB ?= $(PLACED_RESULTS)/3_place.odb
OWN_BUILD ?= $(OUT)/own_checks
CHECK_BUILD ?= $(OWN_BUILD)/placed

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_NAMES:%=$(SRAM_HOME)/lef/%.lef)

.PHONY: scan-sim floorplan-check gray-check marker-latency unit-tests align-seeds align-seeds-ci

# PLACED NETLIST AND DEF
$(CHECK_BUILD)/unbrx_place.v $(CHECK_BUILD)/unbrx_place.def &: $(PLACED_DB)
	@mkdir -p $(CHECK_BUILD)
	printf 'read_db %s\nwrite_verilog %s\nwrite_def %s\n' $< $(CHECK_BUILD)/unbrx_place.v \
	  $(CHECK_BUILD)/unbrx_place.def > $(CHECK_BUILD)/export.tcl
	laypnr -no_init -threads $(THREADS) -exit $(CHECK_BUILD)/export.tcl > $(CHECK_BUILD)/export.log 2>&1 \
	  || { tail -20 $(CHECK_BUILD)/export.log; exit 1; }

# SCAN SHIFT
# SCAN_NETLIST and SCAN_CHAINS select another layout, such as the routed netlist with the same chain list.
SCAN_NETLIST ?= $(CHECK_BUILD)/unbrx_place.v
SCAN_CHAINS ?= $(PLACED_RESULTS)/scan_chains.txt
SCAN_BUILD := $(OWN_BUILD)/scan

# The chain list becomes an include of the testbench, written on every call: the listed lengths, and every flop
# in chain order with a probe on its Q pin. A flop belongs to a reset synchronizer when its name passes through
# an instance of reset_sync in the RTL.
# UNIT_DELAY gives each flop one time unit from clock to Q. With none, a flop behind more clock cells of the
# zero-delay tree would take its neighbour's new value in the same step.
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_BUILD)
	@awk -v chains=$(SCAN_CHAINS) ' \
	  FILENAME != chains { if ($$1 == "reset_sync" && $$2 ~ /^u_/) instance[++instances] = $$2; next } \
	  $$1 == "chain" { chain = $$2; listed[chain] = $$4; if (chain + 1 > chain_total) chain_total = chain + 1; \
	    position = 0; next } \
	  NF == 1 { name = $$1; gsub(/\\/, "", name); flops++; position++; flop_chain[flops] = chain; \
	    flop_position[flops] = position; flop_name[flops] = name; flop_sync[flops] = 0; \
	    parts = split(name, part, "."); \
	    for (i = 1; i < parts; i++) for (j = 1; j <= instances; j++) \
	      if (part[i] == instance[j]) { flop_sync[flops] = 1; instance_flops[j]++ } } \
	  function list(values, count, format,   k, text) { \
	    text = ""; for (k = 1; k <= count; k++) text = text sprintf(format, values[k]) (k < count ? "," : "") \
	      ((k % 16 == 0 && k < count) ? "\n    " : " "); return text } \
	  END { \
	    for (k = 0; k < chain_total; k++) lengths[k + 1] = listed[k]; \
	    printf "// Written from %s by tools/checks.mk.\n", chains; \
	    printf "localparam int FLOPS = %d;\n", flops; \
	    printf "localparam int LISTED_LENGTH [CHAINS] = \047{%s};\n", list(lengths, chain_total, "%d"); \
	    printf "localparam int FLOP_CHAIN [FLOPS] = \047{\n    %s};\n", list(flop_chain, flops, "%d"); \
	    printf "localparam int FLOP_POSITION [FLOPS] = \047{\n    %s};\n", list(flop_position, flops, "%d"); \
	    printf "localparam bit FLOP_RESET_SYNC [FLOPS] = \047{\n    %s};\n", list(flop_sync, flops, "%d"); \
	    printf "localparam int SYNC_INSTANCES = %d;\n", instances; \
	    printf "localparam string SYNC_INSTANCE_NAME [SYNC_INSTANCES] = \047{%s};\n", \
	      list(instance, instances, "\"%s\""); \
	    for (k = 1; k <= instances; k++) instance_flops[k] += 0; \
	    printf "localparam int SYNC_INSTANCE_FLOPS [SYNC_INSTANCES] = \047{%s};\n", \
	      list(instance_flops, instances, "%d"); \
	    printf "string FLOP_NAME [FLOPS] = \047{\n    %s};\n", list(flop_name, flops, "\"%s\""); \
	    printf "wire [FLOPS-1:0] flop_value;\n"; \
	    for (k = 1; k <= flops; k++) printf "assign flop_value[%d] = dut.\\%s .Q;\n", k - 1, flop_name[k] }' \
	  rtl/*.sv $(SCAN_CHAINS) > $(SCAN_BUILD)/scan_chains.svh
	@echo "scan-sim: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	@poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1 \
	  +incdir+$(SCAN_BUILD) --top scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(SRAM_NAMES:%=$(SRAM_HOME)/verilog/%.v) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  > $(SCAN_BUILD)/scan_sim.log 2>&1; status=$$?; \
	  grep -E '^chain|^reset_sync|^flops that|^scan shift|^ERROR|rror:' $(SCAN_BUILD)/scan_sim.log | head -80; \
	  grep -q '^scan shift: 12 passed, 0 failed$$' $(SCAN_BUILD)/scan_sim.log || status=1; exit $$status

# FLOORPLAN
floorplan-check: $(CHECK_BUILD)/unbrx_place.def flow/check_floorplan.tcl flow/config.mk $(OUTLINE)
	LEFS="$(CHECK_LEFS)" DEF=$(CHECK_BUILD)/unbrx_place.def FLOW_CONFIG=flow/config.mk OUTLINE=$(OUTLINE) \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan check)|rror' $(CHECK_BUILD)/floorplan_check.log; exit $$status

# GRAY POINTER BUSES
# Delay and spread of the eight Gray buses at ss, tt and ff, from the routed database and the extracted SPEF of
# each corner. Neither is rebuilt here. PARASITICS=placement times an earlier database, such as 4_cts.odb, on
# placement estimates instead, and the reports say so.
GRAY_DB ?= $(OUT)/cts/orfs/results/sky130hd/unbrx/base/6_final.odb
GRAY_SPEF_DIR ?= $(OUT)/flow/final
PARASITICS ?=
GRAY_BUILD := $(OWN_BUILD)/gray
GRAY_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
GRAY_DELAY_NS := 6.0
GRAY_SPREAD_NS := 1.5

gray-check: flow/gray_buses.tcl constraints/$(GRADE)_func.sdc $(MACRO_LIBS)
	@mkdir -p $(GRAY_BUILD)
	@status=0; for corner in ss tt ff; do \
	  case $$corner in ss) lib=ss_100C_1v60;; tt) lib=tt_025C_1v80;; ff) lib=ff_n40C_1v95;; esac; \
	  report=$(GRAY_BUILD)/gray_buses_$$corner.txt; log=$(GRAY_BUILD)/gray_buses_$$corner.log; rm -f $$report; \
	  spef=$(if $(filter placement,$(PARASITICS)),,$(GRAY_SPEF_DIR)/$(TOP)_$$corner.spef); \
	  FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(GRAY_DB) SDC=constraints/$(GRADE)_func.sdc \
	    LIBS="$(GRAY_LIB_DIR)/sky130_fd_sc_hd__$$lib.lib $(MACRO_LIBS)" SPEF=$$spef PARASITICS=$(PARASITICS) \
	    CORNER=$$corner REPORT=$$report GRAY_DELAY_NS=$(GRAY_DELAY_NS) GRAY_SPREAD_NS=$(GRAY_SPREAD_NS) \
	    GRAY_BUSES=8 GRAY_BITS=5 $(PNR_COMMAND) flow/gray_buses.tcl > $$log 2>&1; result=$$?; \
	  if [ -s $$report ]; then cat $$report; else tail -20 $$log; fi; \
	  grep -h '^gray check' $$log || echo "gray check: no result at $$corner"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# GRADE
# The configuration gives core_clk's period and the RTL defines of its grade. Every bench here that compiles the
# RTL takes the defines, and the unit benches get the period as +core_period_ns.
RTL_DEFINES ?=
RTL_DEFINE_FLAGS = $(RTL_DEFINES:%=-D%)
grade_period = $(if $(CORE_PERIOD_NS),,$(error CORE_PERIOD_NS is empty: make sets core_clk's period from CONFIG))

# UNIT TESTBENCHES
# Every bench of tests/unit runs once in Poppy. A run named BENCH:NAME=VALUE,...+PLUSARG+... sets parameters of
# the bench and passes plusargs, and the engine runs again at the design's HYPOTHESES = 1. A run passes only on
# exit 0 with BENCH PASS in its log and no BENCH FAIL. UNIT_SOURCES selects another copy of the RTL.
UNIT_SOURCES ?= $(sort $(wildcard rtl/*.sv))
UNIT_RUNS ?= $(basename $(notdir $(sort $(wildcard tests/unit/*_tb.sv)))) engine_tb+workload \
  engine_tb:HYPOTHESES=1 engine_tb:HYPOTHESES=1+workload
SIM_BUILD := $(OWN_BUILD)/sim
SIM_MODELS := $(SRAM_NAMES:%=$(SIM_BUILD)/macros/%.v)
SIM_LIBRARIES = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(SIM_MODELS:%=-v %)

# The kit's SRAM models print every access, so the simulations read quiet copies.
$(SIM_BUILD)/macros/%.v: $(SRAM_HOME)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

unit-tests: $(SIM_MODELS) $(UNIT_SOURCES)
	$(grade_period)
	@mkdir -p $(SIM_BUILD)/unit
	@echo "unit tests: core_clk $(CORE_PERIOD_NS) ns, RTL defines: $(or $(RTL_DEFINES),none)"
	@failed=0; total=0; for run in $(UNIT_RUNS); do \
	  bench=$$(echo "$$run" | sed 's/[:+].*//'); \
	  parameters=$$(echo "$$run" | sed -n 's/^[^:+]*:\([^+]*\).*/\1/p' | tr ',' '\n' | sed 's/^./-G&/' | tr '\n' ' '); \
	  plusargs=$$(echo "$$run" | sed -n 's/^[^+]*//p' | sed 's/+/ +/g'); \
	  log=$(SIM_BUILD)/unit/$$(echo "$$run" | tr ':=,+' '_.._').log; \
	  total=$$((total + 1)); \
	  poppy sim --threads $(THREADS) --timescale 1ns/1ps --seed 1 --top $$bench $$parameters $(SIM_LIBRARIES) \
	    $(RTL_DEFINE_FLAGS) $(UNIT_SOURCES) tests/unit/$$bench.sv +core_period_ns=$(CORE_PERIOD_NS) $$plusargs \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-36s PASS\n' $$run; \
	  else \
	    failed=$$((failed + 1)); printf '%-36s FAIL (exit %d)\n' $$run $$status; \
	    grep -m5 -E 'BENCH FAIL|rror' $$log | sed 's/^/  /'; \
	  fi; \
	done; echo "unit tests: $$((total - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# MARKER LATENCY
# The lane bench at many seeds, each with its own lane skews of 0 to 6 words, lane phases and lane clocks within
# 100 ppm, and core_clk at the grade's period. The bench fails any marker later than 3 lane and 5 core cycles, or
# than +latency_limit_ns. A run that reports another core period than the grade's fails.
MARKER_SEEDS ?= $(shell seq 1 64)
MARKER_LIMIT_NS ?=

marker-latency: $(SIM_MODELS) $(UNIT_SOURCES) tests/unit/lane_tb.sv
	$(grade_period)
	@mkdir -p $(SIM_BUILD)/marker
	@echo "marker latency: core_clk $(CORE_PERIOD_NS) ns, RTL defines: $(or $(RTL_DEFINES),none)"
	@failed=0; rm -f $(SIM_BUILD)/marker/figures.txt; for seed in $(MARKER_SEEDS); do \
	  log=$(SIM_BUILD)/marker/lane_tb_$$seed.log; \
	  poppy sim --threads $(THREADS) --timescale 1ns/1ps --seed $$seed --top lane_tb $(SIM_LIBRARIES) \
	    $(RTL_DEFINE_FLAGS) $(UNIT_SOURCES) tests/unit/lane_tb.sv +seed=$$seed +core_period_ns=$(CORE_PERIOD_NS) \
	    $(if $(MARKER_LIMIT_NS),+latency_limit_ns=$(MARKER_LIMIT_NS)) > $$log 2>&1; status=$$?; \
	  figure=$$(sed -n 's/.*marker latency checks \([0-9]*\), worst \([0-9.]*\) ns (limit \([0-9.]*\)).*/\1 \2 \3/p' $$log); \
	  skews=$$(sed -n 's/^lane [0-3]: .*skew \([0-9]*\) words$$/\1/p' $$log | sort -n | tr '\n' ' '); \
	  period=$$(sed -n 's/^core period \([0-9.]*\) ns$$/\1/p' $$log); \
	  if [ -z "$$period" ] || ! awk -v a=$$period -v b=$(CORE_PERIOD_NS) 'BEGIN { exit (a - b > 0.001 || b - a > 0.001) }'; then \
	    figure=; echo "seed $$seed: core period '$$period' ns, expected $(CORE_PERIOD_NS)"; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL' $$log || [ -z "$$figure" ]; then \
	    failed=$$((failed + 1)); echo "seed $$seed: FAIL (exit $$status, figure '$$figure')"; \
	    grep -m3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	  fi; \
	  [ -z "$$figure" ] || echo "$$seed $$figure $$skews" >> $(SIM_BUILD)/marker/figures.txt; \
	done; \
	[ -s $(SIM_BUILD)/marker/figures.txt ] || { echo "marker latency: no figure"; exit 1; }; \
	awk -v core=$(CORE_PERIOD_NS) -v runs=$(words $(MARKER_SEEDS)) -v failed=$$failed \
	  -v rule="$(if $(MARKER_LIMIT_NS),+latency_limit_ns,3 lane and 5 core cycles)" ' \
	  { checks += $$2; spread = $$8 - $$5; if (spread > widest) widest = spread; \
	    if (NR == 1 || $$3 > worst) { worst = $$3; seed = $$1; limit = $$4 } } \
	  END { \
	    printf "marker latency: %d seeds, %d markers, lane skew spreads up to %d words\n", NR, checks, widest; \
	    printf "marker latency: worst %.1f ns (%.2f core cycles) at seed %d, limit %.1f ns (%.2f core cycles, %s)\n", \
	      worst, worst / core, seed, limit, limit / core, rule; \
	    result = (failed == 0 && NR == runs && worst <= limit) ? "pass" : "FAIL"; \
	    printf "marker latency: %s, %d of %d runs failed\n", result, failed, runs; exit (result != "pass") }' \
	  $(SIM_BUILD)/marker/figures.txt

# ALIGN EXIT CRITERION
# test=align of the top-level bench at many seeds, each with its own skews of 0 to 6 words, lane phases and lane
# clocks within 100 ppm, and then at directed extremes from +skews= and +ppm=: one lane at 0 words against the
# rest at 6 and the reverse, lane clocks at +100 and -100 ppm against each other, and both together. Every run
# must pass and finish its capture within ALIGN_LIMIT core cycles of the first marker. The runs go to Poppy,
# which starts in seconds where a Verilator build of the bench takes minutes. CI takes the first 16 seeds.
ALIGN_SEEDS ?= $(shell seq 1 64)
ALIGN_SIMULATOR ?= poppy
ALIGN_DIRECTED_SEEDS ?= 1 2
ALIGN_DIRECTED ?= skews=0:6:6:6 skews=6:0:0:0 ppm=100:-100:100:-100 ppm=-100:100:-100:100 \
  skews=0:6:6:6,ppm=100:-100:-100:-100 skews=0:6:6:6,ppm=-100:100:100:100 \
  skews=6:0:0:0,ppm=100:-100:-100:-100 skews=6:0:0:0,ppm=-100:100:100:100
ALIGN_LIMIT ?= 50000
ALIGN_BUILD := $(OWN_BUILD)/align
comma := ,
ALIGN_RUNS := $(ALIGN_SEEDS:%=test=align$(comma)seed=%) \
  $(foreach seed,$(ALIGN_DIRECTED_SEEDS),$(ALIGN_DIRECTED:%=test=align$(comma)seed=$(seed)$(comma)%))

align-seeds: $(UNIT_SOURCES) tb/unbrx_tb.sv
	@mkdir -p $(ALIGN_BUILD)
	@BENCH_BUILD=$(ALIGN_BUILD) SIMULATOR=$(ALIGN_SIMULATOR) tools/bench.sh $(ALIGN_RUNS) > $(ALIGN_BUILD)/bench.txt; \
	  grep -E '^test=align.* (PASS|FAIL) ' $(ALIGN_BUILD)/bench.txt > $(ALIGN_BUILD)/runs.txt; \
	  grep -v -E '^test=align.* (PASS|FAIL) | passed, ' $(ALIGN_BUILD)/bench.txt; \
	  rm -f $(ALIGN_BUILD)/figures.txt; failed=0; count=0; \
	  while read -r name result seconds unit; do \
	    count=$$((count + 1)); log=$(ALIGN_BUILD)/logs/$$name.log; \
	    cycles=$$(sed -n 's/^align: capture done \([0-9]*\) cycles after the first marker$$/\1/p' $$log); \
	    skews=$$(sed -n 's/^align: skews \(.*\) words$$/\1/p' $$log); \
	    clocks=$$(sed -n 's/^align: lane clocks \(.*\) ppm$$/\1/p' $$log); \
	    if [ "$$result" != PASS ] || [ -z "$$cycles" ] || [ "$$cycles" -gt $(ALIGN_LIMIT) ]; then \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-52s %-4s %6s cycles  skews %-8s  clocks %-27s ppm %5s s\n' $$name $$result "$${cycles:--}" \
	      "$$skews" "$$clocks" $$seconds; \
	    [ $$result = PASS ] || grep -m3 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    [ -z "$$cycles" ] || [ "$$cycles" -le $(ALIGN_LIMIT) ] || echo "  over the limit of $(ALIGN_LIMIT) cycles"; \
	    [ -z "$$cycles" ] || echo "$$name $$cycles $$seconds" >> $(ALIGN_BUILD)/figures.txt; \
	  done < $(ALIGN_BUILD)/runs.txt; \
	  failed=$$((failed + $(words $(ALIGN_RUNS)) - count)); \
	  [ -s $(ALIGN_BUILD)/figures.txt ] || { echo "align seeds: FAIL, no run gave a figure"; exit 1; }; \
	  awk -v limit=$(ALIGN_LIMIT) -v runs=$(words $(ALIGN_RUNS)) -v failed=$$failed ' \
	    { seconds += $$3; if (NR == 1 || $$2 > worst) { worst = $$2; name = $$1 } } \
	    END { \
	      printf "align seeds: worst %d cycles after the first marker at %s, limit %d\n", worst, name, limit; \
	      result = (failed == 0 && worst <= limit) ? "pass" : "FAIL"; \
	      printf "align seeds: %s, %d of %d runs failed, %.1f s a run\n", result, failed, runs, seconds / NR; \
	      exit (result != "pass") }' $(ALIGN_BUILD)/figures.txt

align-seeds-ci:
	@$(MAKE) --no-print-directory align-seeds ALIGN_SEEDS="$(shell seq 1 16)"

# CLOCK GATES
# A top around the bench that reads each gated unit's idle condition and gate enable inside the design, in the
# four-state simulator. The sign-off mutant check cannot take it, because it builds on a flattened netlist.
GATE_RUNS ?= test=frames,seed=8 test=admission,seed=6

gate-check:
	BENCH_BUILD=$(OWN_BUILD)/gates BENCH_TOP=unbrx_gates_tb BENCH_EXTRA=tb/unbrx_gates_tb.sv SIMULATOR=poppy \
	  tools/bench.sh $(GATE_RUNS)

.PHONY: gate-check

# REGISTER GROUP GATES
# A top around the bench that compares every register group gate's enable with its open condition at each
# falling edge of core_clk, in the four-state simulator. The conditioner run opens the conditioner's gates and
# the frames run the rest. A gate that no run opens is unchecked, so the target fails on it, as it does on a run
# without its summary line.
GROUP_GATE_RUNS ?= test=conditioner,seed=3 test=frames,seed=8
GROUP_GATES := 64
GROUP_GATE_BUILD := $(OWN_BUILD)/group_gates

group-gate-check:
	@rm -rf $(GROUP_GATE_BUILD)/logs
	@BENCH_BUILD=$(GROUP_GATE_BUILD) BENCH_TOP=unbrx_group_gates_tb BENCH_EXTRA=tests/power/unbrx_group_gates_tb.sv \
	  SIMULATOR=poppy tools/bench.sh $(GROUP_GATE_RUNS); status=$$?; \
	  for run in $(GROUP_GATE_RUNS); do \
	    log=$(GROUP_GATE_BUILD)/logs/$$run.log; \
	    grep -E '^group gates |^group gate check:|^BENCH FAIL|^ERROR:' $$log | sed "s/^/$$run: /"; \
	    grep -qE '^group gate check: $(GROUP_GATES) gates, [0-9]+ cycles, 0 faults$$' $$log \
	      || { echo "group gate check: $$run has faults or no summary"; status=1; }; \
	  done; \
	  awk -v gates=$(GROUP_GATES) ' \
	    $$1 == "group" && $$2 == "gate" && $$4 == "open" { \
	      name = $$3; sub(/:$$/, "", name); if (!(name in opened)) order[++count] = name; opened[name] += $$5 } \
	    END { \
	      for (k = 1; k <= count; k++) \
	        if (opened[order[k]] == 0) { never++; print "group gate check: never opened " order[k] } \
	      printf "group gate check: %d of %d gates seen, %d never opened\n", count, gates, never; \
	      exit (count != gates || never > 0) }' \
	    $(GROUP_GATE_RUNS:%=$(GROUP_GATE_BUILD)/logs/%.log) || status=1; \
	  exit $$status

.PHONY: group-gate-check

# SRAM ACCESSES
# A top around the bench that counts, at each macro's pins, the writes and reads in the measured symbol of the
# workload run, in the four-state simulator. The target fails on a missing count, on a window other than the
# bench's and on a clock edge that reaches a macro without an access.
SRAM_MACROS := SB0 SB1 SB2 SB3 SB4 SB5 FFT CTX SOFT

sram-access:
	@BENCH_BUILD=$(OWN_BUILD)/sram_access BENCH_TOP=sram_access_tb BENCH_EXTRA=tests/power/sram_access_tb.sv \
	  SIMULATOR=poppy tools/bench.sh test=workload; status=$$?; \
	  log=$(OWN_BUILD)/sram_access/logs/test=workload.log; \
	  grep '^sram access:' $$log; \
	  start=$$(sed -n 's/^FIGURE symbol_start_ns //p' $$log); end=$$(sed -n 's/^FIGURE symbol_end_ns //p' $$log); \
	  grep -q "^sram access: window $$start to $$end ns" $$log \
	    || { echo "sram access: window differs from the bench's"; status=1; }; \
	  for name in $(SRAM_MACROS); do \
	    line=$$(grep -E "^sram access: $$name +writes +[0-9]+ +reads +[0-9]+ +held [0-9]+ idle edges [0-9]+$$" $$log); \
	    [ -n "$$line" ] || { echo "sram access: no count for $$name"; status=1; continue; }; \
	    [ "$${line##* }" = 0 ] || { echo "sram access: $$name clocked without an access"; status=1; }; \
	  done; exit $$status

.PHONY: sram-access
