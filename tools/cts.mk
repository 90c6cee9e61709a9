# TREE BUILDER
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
CTS_TOOL_ARGS := -max_skew 0.30

# EQUIVALENCE BEHIND THE CLOCK TREE
# The netlist of the tree step against the RTL, with the leaf gate copies hung back on their originals. eqcheck
# works on its own copy of the reference in the tree build's eqcheck folder. The check runs in a make of its own,
# which gets the grade's RTL defines and synthesis folder for the reference and the stage hints.
CTS_NETLIST := $(CTS_BUILD)/$(TOP)_cts.v
EQCHECK_GRADE = RTL_DEFINES="$(RTL_DEFINES)" SYNTH_OUT=$(SYNTH_OUT) OUT=$(OUT)

.PHONY: eqcheck-cts

$(CTS_NETLIST): $(CTS_RESULTS)/4_cts.odb tools/eqcheck/merge_gate_copies.tcl
	@mkdir -p $(@D)
	rm -f $@
	STAGE_DB=$< NETLIST=$@ $(PNR_COMMAND) tools/eqcheck/merge_gate_copies.tcl > $(CTS_BUILD)/export.log 2>&1 \
	  || { tail -20 $(CTS_BUILD)/export.log; exit 1; }
	@grep -h '^clock gate copies' $(CTS_BUILD)/export.log

eqcheck-cts: $(CTS_NETLIST)
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck EQCHECK_NETLIST=$(CTS_NETLIST) \
	  EQCHECK_BUILD=$(CTS_BUILD)/eqcheck THREADS=$(THREADS) $(EQCHECK_GRADE)

# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist against the RTL, with the leaf gate copies hung back on their originals as above.
FINAL_EQCHECK_NETLIST := $(BUILD)/final/eqcheck/$(TOP)_final.v

.PHONY: eqcheck-final

$(FINAL_EQCHECK_NETLIST): $(CTS_RESULTS)/6_final.odb tools/eqcheck/merge_gate_copies.tcl
	@mkdir -p $(@D)
	rm -f $@
	STAGE_DB=$< NETLIST=$@ $(PNR_COMMAND) tools/eqcheck/merge_gate_copies.tcl > $(@D)/export.log 2>&1 \
	  || { tail -20 $(@D)/export.log; exit 1; }
	@grep -h '^clock gate copies' $(@D)/export.log

eqcheck-final: $(FINAL_EQCHECK_NETLIST)
	$(MAKE) --no-print-directory -f tools/eqcheck.mk eqcheck EQCHECK_NETLIST=$(FINAL_EQCHECK_NETLIST) \
	  EQCHECK_BUILD=$(BUILD)/final/eqcheck THREADS=$(THREADS) $(EQCHECK_GRADE)
