# EQUIVALENCE OF THE NETLISTS WITH THE RTL
TOP ?= unbrx
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
RTL_PARAMETERS ?=
SLOW_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS ?= build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib
ORFS_RESULTS ?= build/flow/orfs/results/sky130hd/$(TOP)/base

# GRADE
# The reference takes the grade's RTL defines, and the synthesized netlist and its stage hints come from the
# grade's synthesis folder (build/flow at 83.3 MHz, build/fast/flow at 100 MHz). Each configuration checks in a
# folder of its own.
OUT ?= build
RTL_DEFINES ?=
SYNTH_OUT ?= build/flow
SYNTH_NETLIST ?= $(SYNTH_OUT)/synth/$(TOP).v
SYNTH_STAGES ?= $(dir $(SYNTH_NETLIST))stages

EQCHECK_BUILD ?= $(OUT)/eqcheck
EQCHECK_NETLIST ?= $(EQCHECK_BUILD)/$(TOP)_place.v
EQCHECK_WALL ?= 1200
EQCHECK_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 scan_clk
# The chains are stitched in the layout, while the RTL ties scan_out low.
EQCHECK_REMOVED_PORTS := scan_out
EQCHECK_JOB := tools/eqcheck/job.yaml
EQCHECK_PREPARE := tools/eqcheck/prepare_netlist.tcl

eqcheck_comma := ,
eqcheck_space := $() $()
eqcheck_list = $(subst $(eqcheck_space),$(eqcheck_comma)$(eqcheck_space),$(foreach item,$(1),'$(item)'))

.PHONY: eqcheck eqcheck-synth

# REFERENCE
$(EQCHECK_BUILD)/reference/$(TOP).v: $(RTL_SOURCES) $(SLOW_LIB) $(MACRO_LIBS) tools/eqcheck/reference.tcl
	@mkdir -p $(@D)
	rm -f $@
	TOP=$(TOP) SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" THREADS=$(THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	RTL_PARAMETERS="$(RTL_PARAMETERS)" RTL_DEFINES="$(RTL_DEFINES)" REMOVED_PORTS="$(EQCHECK_REMOVED_PORTS)" \
	FINDINGS=$(@D)/findings.txt REFERENCE=$@ gatesyn tools/eqcheck/reference.tcl > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }

# PLACED NETLIST
$(EQCHECK_BUILD)/$(TOP)_place.v: $(ORFS_RESULTS)/3_place.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/export.tcl
	laypnr -no_init -threads $(THREADS) -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 \
	  || { tail -20 $(@D)/export.log; exit 1; }

# CHECK
# eqcheck refuses a path through a symbolic link, and inputs that lie in its own working folder. Each run
# therefore works in the resolved path of its folder, with its inputs copied into in/ below it. The stages of
# synthesis guide the search for the placed netlist as well. Without them the proof of this design does not
# close and ends as no answer (exit 2).
define eqcheck_run
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQCHECK_BUILD)/reference/$(TOP).v $(1)/in/reference.v
	cp $(EQCHECK_BUILD)/reference/$(TOP).v.boxes $(1)/in/reference.v.boxes
	tclsh $(EQCHECK_PREPARE) $(2) $(1)/in/netlist.v $(EQCHECK_REMOVED_PORTS)
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(THREADS)|g" -e "s|@WALL@|$(EQCHECK_WALL)|g" \
	  -e "s|@CLOCKS@|$(call eqcheck_list,$(EQCHECK_CLOCKS))|" \
	  -e "s|@LIBERTY@|$(call eqcheck_list,$(realpath $(SLOW_LIB) $(MACRO_LIBS)))|" \
	  $(EQCHECK_JOB) > $(1)/job.yaml
	if [ -f $(SYNTH_STAGES)/hints.lec ]; then \
	  cp -r $(SYNTH_STAGES) $(1)/in/stages; echo "hints: ['in/stages']" >> $(1)/job.yaml; \
	else echo "no stages in $(SYNTH_STAGES): the check runs without hints"; fi
	cd $$(readlink -f $(1)) && { start=$$(date +%s); eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h -m 12 -E 'diagnosis|Verdict' eqcheck.out || tail -5 eqcheck.out; \
	  echo "eqcheck exit $$status on $(2) after $$(($$(date +%s) - start)) s"; test $$status -eq 0; }
endef

eqcheck: $(EQCHECK_BUILD)/reference/$(TOP).v $(EQCHECK_NETLIST) $(EQCHECK_JOB) $(EQCHECK_PREPARE)
	$(call eqcheck_run,$(EQCHECK_BUILD)/$(basename $(notdir $(EQCHECK_NETLIST))),$(EQCHECK_NETLIST))

eqcheck-synth: $(EQCHECK_BUILD)/reference/$(TOP).v $(SYNTH_NETLIST) $(EQCHECK_JOB) $(EQCHECK_PREPARE)
	$(call eqcheck_run,$(EQCHECK_BUILD)/synth,$(SYNTH_NETLIST))
