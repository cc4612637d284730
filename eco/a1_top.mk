QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# revision A1's top
# A1 keeps A0's routed top as taped out and changes its metal alone: the
# ingress pins run on along their tracks to the notch edge. A0's layouts are
# taken as they stand (the -o below), so a changed source starts no new layout
# of A0 here.
A1_BUILD ?= $(QSCH_ROOT)/build/a1
A1_TOP := $(A1_BUILD)/qsch_top
A1_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
A1_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)

A1_TOP_ORFS_HOME := $(A1_BUILD)/orfs
A1_TOP_RESULTS := $(A1_TOP_ORFS_HOME)/results/asap7/qsch_top/a1
A1_TOP_LOGS := $(A1_TOP_ORFS_HOME)/logs/asap7/qsch_top/a1
A1_TOP_REPORTS := $(A1_TOP_ORFS_HOME)/reports/asap7/qsch_top/a1
A1_TOP_ORFS = $(call orfs,qsch_top,$(A1_TOP_ORFS_HOME),SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SLICE_BUILD=$(SLICE_BUILD) SLICE_ABSTRACT=$(A1_SLICE_ABSTRACT) TOP_BUILD=$(TOP_BUILD) FLOW_VARIANT=a1 \
  ADDITIONAL_GDS=$(A1_SLICE_GDS) $(1),$(A1_TOP_RESULTS),$(TOP_SCRIPTS))
A1_TOP_MAKE = $(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory -o $(SLICE_INPUTS) -o $(TOP_INPUTS)

.PHONY: a1-top-pins a1-top-gds a1-top-abstract a1-top-check a1-pin-trial

# pins that run on to the notch edge
A1_PIN_PORTS := ingress_valid ingress_ready ingress_data*

$(STAMPS)/a1_top_pins.stamp: $(TOP_RESULTS)/6_final.odb FORCE
	+@$(STAMP_CMD) $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(QSCH_ROOT)/flow/scripts/top_pin_reach.tcl \
	  --value 'ports=$(A1_PIN_PORTS)'

# The stage starts from A0's routed top each time that top or the script
# changes, and its result takes the place of the fill step's database, so the
# stock flow's last steps write the report, netlist, DEF, SPEF and GDS.
$(A1_TOP_RESULTS)/6_1_fill.odb: $(STAMPS)/a1_top_pins.stamp
	rm -rf $(A1_TOP_RESULTS) $(A1_TOP_LOGS) $(A1_TOP_REPORTS)
	mkdir -p $(A1_TOP_RESULTS) $(A1_TOP_REPORTS)
	$(call A1_TOP_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/top_pin_reach.tcl RUN_LOG_NAME_STEM=5_pins \
	  PIN_REACH_START=$(TOP_RESULTS)/6_final.odb PIN_REACH_PORTS='$(A1_PIN_PORTS)' \
	  PIN_REACH_START_DRC=$(A1_TOP_REPORTS)/pins_start_drc.rpt PIN_REACH_DRC=$(A1_TOP_REPORTS)/pins_drc.rpt \
	  PIN_REACH_REPORT=$(A1_TOP_REPORTS)/pins.rpt PIN_REACH_OUT=$@)
	cp $(TOP_RESULTS)/6_final.sdc $(A1_TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(A1_TOP_RESULTS)/6_final.sdc
	test -s $@

A1_TOP_ROUTED := $(addprefix $(A1_TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef)

$(A1_TOP_ROUTED) &: $(A1_TOP_RESULTS)/6_1_fill.odb
	$(call A1_TOP_ORFS,do-6_report)
	test -s $(A1_TOP_RESULTS)/6_final.def

# the slice's GDS is merged here, A1's when the make of A1 gives it
$(A1_TOP_RESULTS)/6_final.gds: $(A1_TOP_RESULTS)/6_final.def $(A1_SLICE_GDS)
	rm -f $@
	$(call A1_TOP_ORFS,do-gds)
	test -s $@

$(A1_TOP)/final.def: $(A1_TOP_RESULTS)/6_final.def
	$(copy_file)

$(A1_TOP)/final.gds: $(A1_TOP_RESULTS)/6_final.gds
	$(copy_file)

a1-top-pins:
	$(A1_TOP_MAKE) $(A1_TOP)/final.def
	@cat $(A1_TOP_REPORTS)/pins.rpt

a1-top-gds:
	$(A1_TOP_MAKE) $(A1_TOP)/final.gds

# extracted wires and views of A1's top, one corner a session, as A0's
A1_TOP_PARASITICS := $(A1_TOP)/parasitics
A1_TOP_ABSTRACT := $(A1_TOP)/abstract
A1_TOP_EXTRACT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(filter-out $(SLICE_ABSTRACT)/%,$(TOP_LEFS)) \
  $(A1_SLICE_ABSTRACT)/qsch_slice.lef
A1_TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeram7_256x32.lib \
  $(A1_SLICE_ABSTRACT)/qsch_slice_typical.lib
A1_TOP_VIEWS := $(A1_TOP_ABSTRACT)/qsch_top.lef $(foreach corner,slow typical fast,$(A1_TOP_ABSTRACT)/qsch_top_$(corner).lib)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(A1_TOP_PARASITICS)/qsch_top_$(corner).spef)

$(A1_TOP_PARASITICS)/qsch_top_%.spef: $(A1_TOP_RESULTS)/6_final.def $(STAMPS)/extract.stamp
	$(call extract_corner,$<,$*,$@,$(A1_TOP_EXTRACT_LEFS))

# $(1) corner, $(2) 1 to write the LEF too
A1_TOP_ABSTRACT_RUN = $(call A1_TOP_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
  CORNERS=$(1) ABSTRACT_CORNER=$(1) ABSTRACT_LEF=$(2) ABSTRACT_OPEN_LAYERS='$(TOP_SUPPLY_ONLY_LAYERS)' \
  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(A1_TOP_PARASITICS)/qsch_top_$(1).spef ABSTRACT_SDC=$(A1_TOP_ABSTRACT)/views.sdc \
  ABSTRACT_DIR=$(A1_TOP_ABSTRACT) TYPICAL_LIB_FILES='$(A1_TOP_TYPICAL_LIBS)')

$(A1_TOP_ABSTRACT)/views.sdc: $(TOP_ABSTRACT)/views.sdc
	$(copy_file)

$(A1_TOP_ABSTRACT)/qsch_top_box.lef $(A1_TOP_ABSTRACT)/qsch_top_slow.lib &: $(A1_TOP_RESULTS)/6_final.odb \
  $(A1_TOP_ABSTRACT)/views.sdc $(A1_SLICE_ABSTRACT)/qsch_slice_slow.lib $(A1_TOP_PARASITICS)/qsch_top_slow.spef
	rm -f $(A1_TOP_ABSTRACT)/qsch_top.lef $(A1_TOP_ABSTRACT)/qsch_top_box.lef $(A1_TOP_ABSTRACT)/qsch_top_slow.lib
	$(call A1_TOP_ABSTRACT_RUN,slow,1)
	mv $(A1_TOP_ABSTRACT)/qsch_top.lef $(A1_TOP_ABSTRACT)/qsch_top_box.lef
	test -s $(A1_TOP_ABSTRACT)/qsch_top_box.lef -a -s $(A1_TOP_ABSTRACT)/qsch_top_slow.lib

# A1's view also opens each signal pin's layer over the pin and its channel to
# the edge, so that a chip router can reach every pin from outside the L.
$(A1_TOP_ABSTRACT)/qsch_top.lef: $(A1_TOP_ABSTRACT)/qsch_top_box.lef $(A1_TOP_RESULTS)/6_final.def $(STAMPS)/top_outline_view.stamp
	$(PYTHON) $(QSCH_ROOT)/flow/outline_lef.py --lef $< --def $(A1_TOP_RESULTS)/6_final.def \
	  --open-pins --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --out $@

$(A1_TOP_ABSTRACT)/qsch_top_%.lib: $(A1_TOP_RESULTS)/6_final.odb $(A1_TOP_ABSTRACT)/views.sdc $(A1_SLICE_ABSTRACT)/qsch_slice_%.lib \
  $(A1_TOP_PARASITICS)/qsch_top_%.spef
	rm -f $@
	$(call A1_TOP_ABSTRACT_RUN,$*,0)
	test -s $@

a1-top-abstract:
	$(A1_TOP_MAKE) $(A1_TOP_VIEWS)

# release 1.2's outline and pin tables are read from A1's top
OUTLINE_RUN := pins-a1
OUTLINE_DEF := $(A1_TOP_RESULTS)/6_final.def
OUTLINE_VIEW := $(A1_TOP_ABSTRACT)/qsch_top.lef

# the floorplan check on A1's view, with A0's placement, which A1 keeps
a1-top-check:
	$(A1_TOP_MAKE) $(A1_TOP_ABSTRACT)/qsch_top.lef $(TOP_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_top --legal \
	  --def $(TOP_BUILD)/placed.def \
	  --plan $(TOP_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_top/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_top.limits.toml --spares $(TOP_RESULTS)/spare_plan.json \
	  --view $(A1_TOP_ABSTRACT)/qsch_top.lef --outline $(TOP_OUTLINE) --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(filter-out $(SLICE_ABSTRACT)/%,$(TOP_LEFS)) $(A1_SLICE_ABSTRACT)/qsch_slice.lef,--lef $(lef))

# pin trial on the written view
# A floorplan holds the view with a neighbor block in the notch, 2.88 um from
# its edges, whose pins face the ingress pins at a closer pitch, and ports on
# the die's west and south edges, 5.76 um from the view's. OpenROAD's detailed
# router and the project's router each route it. The trial fails on a rule
# violation or a pin that no wire reaches.
A1_PIN_TRIAL := $(A1_BUILD)/pin_trial
A1_PIN_TRIAL_VIEW ?= $(A1_TOP_ABSTRACT)/qsch_top.lef
A1_PIN_TRIAL_ROUTERS ?= openroad $(PNR_EXE)
A1_PIN_TRIAL_ITERATIONS ?= 64

# one folder and report for each router, named after it
pin_trial_router = $(firstword $(foreach router,$(A1_PIN_TRIAL_ROUTERS),$(if $(filter $(1),$(notdir $(router))),$(router))))
A1_PIN_TRIAL_REPORTS = $(foreach router,$(A1_PIN_TRIAL_ROUTERS),$(A1_PIN_TRIAL)/$(notdir $(router))/trial.rpt)

$(A1_PIN_TRIAL)/%/trial.rpt: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(QSCH_ROOT)/flow/pin_trial.py prepare --view $(A1_PIN_TRIAL_VIEW) --outline $(TOP_OUTLINE) \
	  --margin 5.76 --gap 2.88 --pitch 0.192 --out $(@D)
	TRIAL_DIR=$(@D) TRIAL_VIEW=$(A1_PIN_TRIAL_VIEW) TRIAL_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  TRIAL_ITERATIONS=$(A1_PIN_TRIAL_ITERATIONS) \
	  $(call pin_trial_router,$*) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/pin_trial.tcl \
	  > $(@D)/route.log 2>&1 || { grep -E "ERROR|^Error" $(@D)/route.log | tail -3; false; }
	$(PYTHON) $(QSCH_ROOT)/flow/pin_trial.py count --def $(@D)/routed.def --drc $(@D)/drc.rpt \
	  --view $(A1_PIN_TRIAL_VIEW) --lef $(A1_PIN_TRIAL_VIEW) --lef $(@D)/qsch_trial_neighbor.lef \
	  --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef --router $* --out $@

a1-pin-trial:
	$(if $(filter $(A1_TOP_ABSTRACT)/%,$(A1_PIN_TRIAL_VIEW)),$(A1_TOP_MAKE) $(A1_PIN_TRIAL_VIEW))
	$(A1_TOP_MAKE) -k $(A1_PIN_TRIAL_REPORTS)
