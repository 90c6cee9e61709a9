# ROUTING AND FINISH
# Global and detailed routing, fill and the final database carry on in the tree's work folder. The GDS is
# merged from the final DEF, and its pin shapes are copied to the drawing datatype.
ROUTE_SCRIPTS := flow/before_global_route.tcl flow/after_global_route.tcl flow/before_detail_route.tcl \
  flow/clock_layers.tcl flow/eco.tcl flow/clock_fit.tcl flow/padding.tcl flow/fill.tcl flow/free_sites.tcl \
  tools/net_layers.tcl
FINAL := $(BUILD)/final
FINAL_REPORTS := $(FINAL)/reports
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

.PHONY: route final spef route-report route-clocks route-check

# A metal-only ECO (METAL_ECO) writes its final database, DEF, netlist and GDS into this folder by rules of its
# own (Makefile, section ECO). The rules after this block serve it as they serve a routed build.
ifeq ($(METAL_ECO),)
$(CTS_RESULTS)/5_route.odb: $(CTS_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) $(CTS_SDC) flow/config.mk
	$(ORFS_CTS) do-route

$(CTS_RESULTS)/6_final.odb $(CTS_RESULTS)/6_final.def $(CTS_RESULTS)/6_final.v &: $(CTS_RESULTS)/5_route.odb
	$(ORFS_CTS) do-finish

$(CTS_RESULTS)/6_final.gds: $(CTS_RESULTS)/6_final.def
	$(ORFS_CTS) do-gds

route: $(CTS_RESULTS)/5_route.odb
endif

# HAND-OFF LAYOUT
$(FINAL)/$(TOP).gds: $(CTS_RESULTS)/6_final.gds flow/gds_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds_pins.py $< $(@D)/new_$(@F) $(TOP) > $(FINAL)/gds_pins.log 2>&1 || { cat $(FINAL)/gds_pins.log; exit 1; }
	mv $(@D)/new_$(@F) $@

$(FINAL)/$(TOP).def: $(CTS_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(FINAL)/$(TOP).v: $(CTS_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

final: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v

# EXTRACTION
# One session per corner, each with the kit's rules for it.
$(FINAL)/$(TOP)_ss.spef: RCX_CORNER = max
$(FINAL)/$(TOP)_tt.spef: RCX_CORNER = nom
$(FINAL)/$(TOP)_ff.spef: RCX_CORNER = min
$(FINAL)/$(TOP)_%.spef: $(CTS_RESULTS)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	rm -f $@
	STAGE_DB=$< CORNER=$* RCX_RULES=$(RCX_DIR)/rules.openrcx.sky130A.$(RCX_CORNER).calibre SPEF=$@.new \
	  $(PNR_COMMAND) flow/extract.tcl > $(FINAL)/extract_$*.log 2>&1 || { tail -20 $(FINAL)/extract_$*.log; exit 1; }
	mv $@.new $@

spef: $(FINAL)/$(TOP)_ss.spef $(FINAL)/$(TOP)_tt.spef $(FINAL)/$(TOP)_ff.spef

# ROUTED TIMING
# Functional mode at each corner from the extracted parasitics, one session each.
$(FINAL_REPORTS)/route_ss.txt: ROUTE_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
$(FINAL_REPORTS)/route_tt.txt: ROUTE_LIBS = $(TYPICAL_LIB) $(MACRO_LIBS)
$(FINAL_REPORTS)/route_ff.txt: ROUTE_LIBS = $(FAST_LIB) $(MACRO_LIBS)
$(FINAL_REPORTS)/route_%.txt: $(CTS_RESULTS)/6_final.odb $(FINAL)/$(TOP)_%.spef flow/cts_report.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(@D)
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< SPEF=$(FINAL)/$(TOP)_$*.spef SDC=constraints/$(GRADE)_func.sdc \
	  LIBS="$(ROUTE_LIBS)" CORNER=$* REPORT=$@ \
	  $(PNR_COMMAND) flow/cts_report.tcl > $(FINAL_REPORTS)/route_$*.log 2>&1 || { tail -20 $(FINAL_REPORTS)/route_$*.log; exit 1; }
	@cat $@

route-report: $(FINAL_REPORTS)/route_ss.txt $(FINAL_REPORTS)/route_tt.txt $(FINAL_REPORTS)/route_ff.txt

# ROUTED CLOCKS
# Insertion and skew at every corner from the extracted parasitics. The check runs on every call and fails on
# any miss.
route-clocks: $(CTS_RESULTS)/6_final.odb spef flow/clock_skew.tcl constraints/$(GRADE)_func.sdc
	@mkdir -p $(FINAL_REPORTS)
	@status=0; for corner in ss tt ff; do \
	  case $$corner in ss) lib=$(SLOW_LIB);; tt) lib=$(TYPICAL_LIB);; ff) lib=$(FAST_LIB);; esac; \
	  rm -f $(FINAL_REPORTS)/clock_skew_$$corner.txt; \
	  FLOW_HOME=$(FLOW_HOME) STAGE_DB=$< SPEF=$(FINAL)/$(TOP)_$$corner.spef SDC=constraints/$(GRADE)_func.sdc \
	    LIBS="$$lib $(MACRO_LIBS)" CORNER=$$corner REPORT=$(FINAL_REPORTS)/clock_skew_$$corner.txt \
	    CORE_INSERTION_NS=$(CORE_INSERTION_NS) CORE_SKEW_NS=$(CORE_SKEW_NS) LANE_INSERTION_NS=$(LANE_INSERTION_NS) \
	    LANE_SKEW_NS=$(LANE_SKEW_NS) \
	    $(PNR_COMMAND) flow/clock_skew.tcl > $(FINAL_REPORTS)/clock_skew_$$corner.log 2>&1; result=$$?; \
	  if [ -s $(FINAL_REPORTS)/clock_skew_$$corner.txt ]; then cat $(FINAL_REPORTS)/clock_skew_$$corner.txt; \
	  else tail -20 $(FINAL_REPORTS)/clock_skew_$$corner.log; fi; \
	  grep -h '^clock check' $(FINAL_REPORTS)/clock_skew_$$corner.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, a timing model and SPEF per corner, the routed netlist and the functional SDC as the timer
# holds it.
HANDOFF := $(OUT)/handoff

$(HANDOFF)/$(TOP)_ss.lib: HANDOFF_LIBS = $(SLOW_LIB) $(MACRO_LIBS)
$(HANDOFF)/$(TOP)_tt.lib: HANDOFF_LIBS = $(TYPICAL_LIB) $(MACRO_LIBS)
$(HANDOFF)/$(TOP)_ff.lib: HANDOFF_LIBS = $(FAST_LIB) $(MACRO_LIBS)
$(HANDOFF)/$(TOP)_%.lib: $(CTS_RESULTS)/6_final.odb $(FINAL)/$(TOP)_%.spef flow/abstract.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	STAGE_DB=$< SPEF=$(FINAL)/$(TOP)_$*.spef SDC=constraints/$(GRADE)_func.sdc LIBS="$(HANDOFF_LIBS)" CORNER=$* \
	  LIBERTY=$@ LEF=$(HANDOFF)/$(TOP).lef OUTPUT_SDC=$(HANDOFF_FUNC_SDC) TIMING_VIEW=1 \
	  $(PNR_COMMAND) flow/abstract.tcl > $(HANDOFF)/abstract_$*.log 2>&1 || { tail -20 $(HANDOFF)/abstract_$*.log; exit 1; }

$(HANDOFF)/$(TOP).%: $(FINAL)/$(TOP).%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)_%.spef: $(FINAL)/$(TOP)_%.spef
	@mkdir -p $(@D)
	cp $< $@

# The func SDC comes with the slow timing model; shift and capture are written in sessions of their own. A
# metal-only ECO takes its base's SDC views instead (Makefile, section ECO), and its func SDC from the timing
# model's session is kept beside them for comparison.
HANDOFF_FUNC_SDC := $(HANDOFF)/$(if $(METAL_ECO),written_func.sdc,$(TOP)_func.sdc)

$(HANDOFF_FUNC_SDC): $(HANDOFF)/$(TOP)_ss.lib

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_ss.lib

ifeq ($(METAL_ECO),)
$(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)_capture.sdc: $(HANDOFF)/$(TOP)_%.sdc: $(CTS_RESULTS)/6_final.odb \
  $(FINAL)/$(TOP)_ss.spef flow/mode_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	STAGE_DB=$< SPEF=$(FINAL)/$(TOP)_ss.spef SDC=constraints/$(if $(filter shift,$*),unbrx,$(GRADE))_$*.sdc LIBS="$(SLOW_LIB) $(MACRO_LIBS)" \
	  OUTPUT_SDC=$@ TIMING_VIEW=1 \
	  $(PNR_COMMAND) flow/mode_sdc.tcl > $(HANDOFF)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$*.log; exit 1; }
endif

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef \
  _func.sdc _shift.sdc _capture.sdc)

# MANIFEST
# Each view with its size and checksum, the commit it was built from and the sign-off run in this build.
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/manifest.sh FORCE
	CONFIG=$(CONFIG) bash flow/manifest.sh $@ $(OUT)/signoff/full/report.json $(HANDOFF_FILES)

handoff-config: $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# Every configuration of CONFIGS, each in its own folder.
handoff:
	@status=0; for config in $(CONFIGS); do \
	  $(MAKE) --no-print-directory CONFIG=$$config handoff-config || status=1; \
	done; exit $$status

.PHONY: handoff handoff-config

# ROUTED PICTURE
route-picture: $(FINAL)/$(TOP).def
	LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" DEF=$< IMAGE=runs/$(CONFIG)_route.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl > $(FINAL)/picture.log 2>&1 \
	  || { tail -20 $(FINAL)/picture.log; exit 1; }
	convert runs/$(CONFIG)_route.png -resize 800x -strip runs/$(CONFIG)_route_small.png

.PHONY: route-picture
