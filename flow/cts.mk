# CLOCK TREE
# The tree is built in a work folder of its own from a copy of the placed database, so the flow through
# placement stays as it is.
CTS_BUILD := $(OUT)/cts
CTS_WORK := $(CURDIR)/$(CTS_BUILD)/orfs
CTS_RESULTS := $(CTS_WORK)/results/sky130hd/$(TOP)/base
CTS_REPORTS := $(CTS_BUILD)/reports
CTS_SCRIPTS := flow/cts.tcl flow/clock_gates.tcl flow/clock_taps.tcl flow/clock_local.tcl flow/clock_fit.tcl \
  flow/free_sites.tcl \
  flow/padding.tcl flow/after_cts.tcl
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# CLOCK TARGETS (ns)
CORE_INSERTION_NS := 3.8
CORE_SKEW_NS := 0.7
LANE_INSERTION_NS := 3.0
LANE_SKEW_NS := 0.5

# The tree step repairs setup and hold itself, after the SDC has been read again for the port budgets. Its
# settings are in flow/config.mk, and a trial SDC can be given here.
CTS_SDC ?= constraints/$(GRADE)_flow.sdc
ORFS_CTS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CTS_WORK) NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT) $(FLOW_TOOL_ARGS) \
  CLOCK_TREE_SDC=$(CURDIR)/$(CTS_SDC) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" CONFIG=$(CONFIG)

.PHONY: cts cts-check
cts: $(CTS_REPORTS)/cts_ss.txt $(CTS_REPORTS)/cts_ff.txt cts-check

$(CTS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/3_place.sdc
	cp $< $@

$(CTS_RESULTS)/4_cts.odb: $(CTS_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(CONSTRAINTS) $(CTS_SDC) flow/config.mk
	$(ORFS_CTS) do-cts

# POST-CTS TIMING
# One session per corner, in functional mode, from placement parasitics.
$(CTS_REPORTS)/cts_ss.txt: CTS_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
$(CTS_REPORTS)/cts_ff.txt: CTS_LIBS = $(FAST_LIB) $(MACRO_LIBS)
$(CTS_REPORTS)/cts_%.txt: $(CTS_RESULTS)/4_cts.odb flow/cts_report.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(@D)
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< SDC=constraints/$(GRADE)_func.sdc LIBS="$(CTS_LIBS)" CORNER=$* REPORT=$@ \
	  $(PNR_COMMAND) flow/cts_report.tcl > $(CTS_REPORTS)/cts_$*.log 2>&1 || { tail -20 $(CTS_REPORTS)/cts_$*.log; exit 1; }
	@cat $@

# CLOCK TARGETS
# Insertion and skew at both corners. The check runs on every call and fails on any miss.
cts-check: $(CTS_RESULTS)/4_cts.odb flow/clock_skew.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(CTS_REPORTS)
	@status=0; for corner in ss ff; do \
	  if [ $$corner = ss ]; then libs="$(SLOW_LIB) $(MACRO_LIBS)"; else libs="$(FAST_LIB) $(MACRO_LIBS)"; fi; \
	  rm -f $(CTS_REPORTS)/clock_skew_$$corner.txt; \
	  FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< SDC=constraints/$(GRADE)_func.sdc LIBS="$$libs" CORNER=$$corner \
	    REPORT=$(CTS_REPORTS)/clock_skew_$$corner.txt CORE_INSERTION_NS=$(CORE_INSERTION_NS) \
	    CORE_SKEW_NS=$(CORE_SKEW_NS) LANE_INSERTION_NS=$(LANE_INSERTION_NS) LANE_SKEW_NS=$(LANE_SKEW_NS) \
	    $(PNR_COMMAND) flow/clock_skew.tcl > $(CTS_REPORTS)/clock_skew_$$corner.log 2>&1; result=$$?; \
	  if [ -s $(CTS_REPORTS)/clock_skew_$$corner.txt ]; then cat $(CTS_REPORTS)/clock_skew_$$corner.txt; \
	  else tail -20 $(CTS_REPORTS)/clock_skew_$$corner.log; fi; \
	  grep -h '^clock check' $(CTS_REPORTS)/clock_skew_$$corner.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

include tools/cts.mk
