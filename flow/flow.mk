QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef PNR_EXE
-include $(QSCH_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYOUT_THREADS ?= 4
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

SLICE_BUILD ?= $(QSCH_ROOT)/build/qsch_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/qsch_slice.v
SLICE_SDC ?= $(QSCH_ROOT)/constraints/qsch_slice_func.sdc
SLICE_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef
SLICE_ORFS_HOME := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_ORFS_HOME)/results/asap7/qsch_slice/base

# one make call of the stock flow on a level, its synthesis taken as done
define orfs
$(if $(PNR_EXE),,$(error PNR_EXE is not set: the layout tool comes from tools/tools.mk))
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(QSCH_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  $(3) \
  -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc
endef

# slice floorplan from the measured netlist
$(SLICE_BUILD)/floorplan/floorplan.mk: $(SLICE_NETLIST) $(QSCH_ROOT)/flow/floorplan.py
	mkdir -p $(SLICE_BUILD)/floorplan
	$(PYTHON) $(QSCH_ROOT)/flow/floorplan.py --netlist $(SLICE_NETLIST) \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) \
	  --out $(SLICE_BUILD)/floorplan | tee $(SLICE_BUILD)/floorplan/floorplan.txt

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SDC) $@

SLICE_SCRIPTS := $(addprefix $(QSCH_ROOT)/flow/scripts/,check_constraints.tcl check_endpoints.tcl check_macros.tcl \
  check_supply.tcl macro_place.tcl scan_stitch.tcl scan_swap.tcl slice_pdn.tcl slice_pins.tcl)

# the stock flow is told that synthesis is done, so a changed input clears its later stages here
$(SLICE_RESULTS)/inputs.stamp: $(SLICE_BUILD)/floorplan/floorplan.mk $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc \
  $(QSCH_ROOT)/flow/qsch_slice/config.mk $(SLICE_SCRIPTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-9]_*
	touch $@

SLICE_INPUTS := $(SLICE_RESULTS)/inputs.stamp
SLICE_ORFS = $(call orfs,qsch_slice,$(SLICE_ORFS_HOME),SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SLICE_BUILD=$(SLICE_BUILD) $(1),$(SLICE_RESULTS))

.PHONY: slice-floorplan slice-place ci-place-slice slice-image slice-clean

slice-floorplan: $(SLICE_INPUTS)
	$(call SLICE_ORFS,floorplan)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/floorplan.def

slice-place: $(SLICE_INPUTS)
	$(call SLICE_ORFS,place)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/floorplan.def $(SLICE_BUILD)/global_place.def $(SLICE_BUILD)/placed.def

# through global placement, stopping on the first constraint, macro or supply fault
ci-place-slice: $(SLICE_INPUTS)
	$(call SLICE_ORFS,$(SLICE_RESULTS)/3_3_place_gp.odb)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/global_place.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_slice \
	  --def $(SLICE_BUILD)/global_place.def \
	  --plan $(SLICE_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_slice/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_slice.limits.toml \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef))

$(SLICE_BUILD)/floorplan.def: $(SLICE_RESULTS)/2_floorplan.odb
$(SLICE_BUILD)/global_place.def: $(SLICE_RESULTS)/3_3_place_gp.odb
$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb

$(SLICE_BUILD)/%.def:
	LAYOUT_ODB=$(firstword $^) LAYOUT_DEF=$@ $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/write_def.tcl

# the GUI's save_image writes no file when run offscreen here, so the picture is drawn from the DEF
slice-image: $(SLICE_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/flow/placement_picture.py --def $< $(foreach lef,$(SLICE_LEFS),--lef $(lef)) \
	  --out $(SLICE_BUILD)/qsch_slice_placed.png

# abstract of the slice for the top, one corner a session
SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
SLICE_ABSTRACT_STAGE ?= 3_place
SLICE_SUPPLY_ONLY_LAYERS ?= M6
SLICE_ABSTRACT_VIEWS := $(SLICE_ABSTRACT)/qsch_slice.lef $(SLICE_ABSTRACT)/qsch_slice_slow.lib $(SLICE_ABSTRACT)/qsch_slice_fast.lib

.PHONY: slice-abstract slice-abstract-typical
slice-abstract: $(SLICE_ABSTRACT_VIEWS)

# the driving cell of the block's SDC names the slow library and would be counted into every arc
$(SLICE_ABSTRACT)/views.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_ABSTRACT)/qsch_slice.lef $(SLICE_ABSTRACT)/qsch_slice_slow.lib &: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(SLICE_ABSTRACT)/views.sdc $(QSCH_ROOT)/flow/scripts/write_abstract.tcl
	$(call SLICE_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_LEF=1 ABSTRACT_OPEN_LAYERS=$(SLICE_SUPPLY_ONLY_LAYERS) \
	  ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_SDC=$(SLICE_ABSTRACT)/views.sdc ABSTRACT_DIR=$(SLICE_ABSTRACT))
	test -s $(SLICE_ABSTRACT)/qsch_slice.lef -a -s $(SLICE_ABSTRACT)/qsch_slice_slow.lib

$(SLICE_ABSTRACT)/qsch_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(SLICE_ABSTRACT)/views.sdc $(QSCH_ROOT)/flow/scripts/write_abstract.tcl
	$(call SLICE_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_LEF=0 \
	  ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_SDC=$(SLICE_ABSTRACT)/views.sdc ABSTRACT_DIR=$(SLICE_ABSTRACT))
	test -s $@

slice-abstract-typical: $(SLICE_ABSTRACT)/qsch_slice_typical.lib

slice-clean:
	rm -rf $(SLICE_ORFS_HOME) $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/*.def

TOP_BUILD ?= $(QSCH_ROOT)/build/qsch_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/qsch_top.v
TOP_SDC ?= $(QSCH_ROOT)/constraints/qsch_top_func.sdc
TOP_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(SLICE_ABSTRACT)/qsch_slice.lef
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/qsch_top/base
TOP_SCRIPTS := $(addprefix $(QSCH_ROOT)/flow/scripts/,check_constraints.tcl check_endpoints.tcl check_macros.tcl \
  check_supply.tcl macro_place.tcl scan_stitch.tcl scan_swap.tcl top_floorplan.tcl top_pdn.tcl top_pins.tcl)

# outline, slots, pin spans and channel table of the top from the slice's view and the top's netlist
$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_NETLIST) $(SLICE_ABSTRACT_VIEWS) $(QSCH_ROOT)/flow/floorplan.py
	mkdir -p $(TOP_BUILD)/floorplan
	$(PYTHON) $(QSCH_ROOT)/flow/floorplan.py --level qsch_top --netlist $(TOP_NETLIST) \
	  --slice-lef $(SLICE_ABSTRACT)/qsch_slice.lef \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --out $(TOP_BUILD)/floorplan | tee $(TOP_BUILD)/floorplan/floorplan.txt

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $@

$(TOP_RESULTS)/inputs.stamp: $(TOP_BUILD)/floorplan/floorplan.mk $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc \
  $(SLICE_ABSTRACT_VIEWS) $(QSCH_ROOT)/flow/qsch_top/config.mk $(TOP_SCRIPTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-9]_*
	touch $@

TOP_INPUTS := $(TOP_RESULTS)/inputs.stamp
TOP_ORFS = $(call orfs,qsch_top,$(TOP_ORFS_HOME),SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_BUILD=$(SLICE_BUILD) SLICE_ABSTRACT=$(SLICE_ABSTRACT) TOP_BUILD=$(TOP_BUILD) $(1),$(TOP_RESULTS))

.PHONY: top-floorplan-plan top-floorplan top-place top-check top-image top-clean

top-floorplan-plan: $(TOP_BUILD)/floorplan/floorplan.mk

top-floorplan: $(TOP_INPUTS)
	$(call TOP_ORFS,floorplan)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(TOP_BUILD)/floorplan.def

top-place: $(TOP_INPUTS)
	$(call TOP_ORFS,place)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/global_place.def $(TOP_BUILD)/placed.def

top-check: $(TOP_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_top --legal \
	  --def $(TOP_BUILD)/placed.def \
	  --plan $(TOP_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_top/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_top.limits.toml \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef))

$(TOP_BUILD)/floorplan.def: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_BUILD)/global_place.def: $(TOP_RESULTS)/3_3_place_gp.odb
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/%.def:
	LAYOUT_ODB=$(firstword $^) LAYOUT_DEF=$@ $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/write_def.tcl

top-image: $(TOP_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/flow/placement_picture.py --def $< $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --out $(TOP_BUILD)/qsch_top_placed.png

top-clean:
	rm -rf $(TOP_ORFS_HOME) $(TOP_BUILD)/floorplan $(TOP_BUILD)/*.def
