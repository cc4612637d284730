QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef PNR_EXE
-include $(QSCH_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
LAYOUT_THREADS ?= 4
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

STAMPS ?= $(QSCH_ROOT)/build/stamps
STAMP_CMD ?= $(PYTHON) $(QSCH_ROOT)/scripts/content_stamp.py --root $(QSCH_ROOT)

.PHONY: FORCE
FORCE:

SLICE_BUILD ?= $(QSCH_ROOT)/build/qsch_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/qsch_slice.v
SLICE_SDC ?= $(QSCH_ROOT)/constraints/qsch_slice_func.sdc
SLICE_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef
SLICE_ORFS_HOME := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_ORFS_HOME)/results/asap7/qsch_slice/base

# one make call of the stock flow on a level, its synthesis taken as done
# The stock flow also dates some of our scripts. It is told that they are old,
# because their contents already clear its results through the inputs stamp.
define orfs
$(if $(PNR_EXE),,$(error PNR_EXE is not set: the layout tool comes from tools/tools.mk))
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(QSCH_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(2) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  $(3) \
  -o $(4)/1_2_yosys.v -o $(4)/1_2_yosys.sdc $(foreach script,$(5),-o $(script))
endef

# outlines frozen at RTL freeze
# The slice keeps 155.520 x 116.640 um and the top's region 98.712 um, so the
# top's L stays 489.456 x 247.860 um. The slice's north margin was narrowed
# from 2.16 um to 0.27 um after the update-path revision, giving its core
# seven more rows inside the same outline.
SLICE_DIE := 155.520 116.640
SLICE_MARGIN_NORTH := 0.27
TOP_REGION_WIDTH := 98.712

# slice floorplan from the measured netlist
$(STAMPS)/slice_floorplan.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/floorplan.py --value "lefs=$(SLICE_LEFS)" --value "die=$(SLICE_DIE) $(SLICE_MARGIN_NORTH)"

$(SLICE_BUILD)/floorplan/floorplan.mk: $(SLICE_NETLIST) $(STAMPS)/slice_floorplan.stamp
	mkdir -p $(SLICE_BUILD)/floorplan
	$(PYTHON) $(QSCH_ROOT)/flow/floorplan.py --netlist $(SLICE_NETLIST) \
	  --die $(SLICE_DIE) --margin-north $(SLICE_MARGIN_NORTH) \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) \
	  --out $(SLICE_BUILD)/floorplan | tee $(SLICE_BUILD)/floorplan/floorplan.txt

# Scan order and hold margins have their defaults in each level's config.mk,
# which keep the base layout. Settings given to make or in the environment
# also clear the levels' layouts.
HOLD_SETTINGS = $(SCAN_STITCH_STAGE) $(HOLD_MARGIN_SCOPE) $(HOLD_SHIFT_MARGIN) $(HOLD_CORE_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_HOLD_BOUNDARY_CELLS)

SLICE_SCRIPTS := $(addprefix $(QSCH_ROOT)/flow/scripts/,check_constraints.tcl check_endpoints.tcl check_macros.tcl \
  check_supply.tcl global_place_post.tcl macro_place.tcl scan_stitch.tcl scan_swap.tcl slice_pdn.tcl slice_pins.tcl spare_cells.tcl \
  clock_pre.tcl clock_post.tcl scan_restitch.tcl hold_repair.tcl corner_table.tcl route_gate.tcl final_corners.tcl)

# the stock flow is told that synthesis is done, so a changed input clears its later stages here
$(STAMPS)/slice_flow.stamp: FORCE
	+@$(STAMP_CMD) $@ $(SLICE_SDC) $(QSCH_ROOT)/flow/qsch_slice/config.mk $(SLICE_SCRIPTS) $(QSCH_ROOT)/flow/qsch_slice/pins_frozen.tcl \
	  --value "hold=$(HOLD_SETTINGS)"

$(SLICE_RESULTS)/inputs.stamp: $(SLICE_BUILD)/floorplan/floorplan.mk $(SLICE_NETLIST) $(STAMPS)/slice_flow.stamp
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-9]_*
	touch $@

SLICE_INPUTS := $(SLICE_RESULTS)/inputs.stamp
SLICE_ORFS = $(call orfs,qsch_slice,$(SLICE_ORFS_HOME),SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SLICE_BUILD=$(SLICE_BUILD) CTS_ARGS='$(PNR_CTS_ARGS)' $(1),$(SLICE_RESULTS),$(SLICE_SCRIPTS))

.PHONY: slice-floorplan slice-place ci-place-slice slice-image slice-clean

slice-floorplan: $(SLICE_INPUTS)
	$(call SLICE_ORFS,floorplan)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/floorplan.def

slice-place: $(SLICE_INPUTS)
	$(call SLICE_ORFS,place)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/floorplan.def $(SLICE_BUILD)/global_place.def $(SLICE_BUILD)/placed.def \
	  $(SLICE_BUILD)/placed_corners.rpt

# through global placement, stopping on the first constraint, macro or supply fault
ci-place-slice: $(SLICE_INPUTS)
	$(call SLICE_ORFS,$(SLICE_RESULTS)/3_3_place_gp.odb)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(SLICE_BUILD)/global_place.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_slice \
	  --def $(SLICE_BUILD)/global_place.def \
	  --plan $(SLICE_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_slice/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_slice.limits.toml --spares $(SLICE_RESULTS)/spare_plan.json \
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

# extracted wires of the routed levels, one corner a session
# Each level's routed DEF is extracted by OpenROAD's extractor, as sign-off
# extracts it. The router's own extraction read about 9% more capacitance from
# the same rules, on every net of revision B's slice (run eco-correlation).
HANDOFF_CORNERS := slow typical fast
EXTRACT_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
EXTRACT_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
EXTRACT_EXE ?= openroad
SLICE_PARASITICS ?= $(SLICE_BUILD)/parasitics
SLICE_EXTRACT_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(SLICE_LEFS)

$(STAMPS)/extract.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/scripts/extract_corner.tcl $(EXTRACT_RC) \
	  --value "rules=$(EXTRACT_RULES)" --value "extractor=$(EXTRACT_EXE)"

# $(1) routed DEF, $(2) corner, $(3) file, $(4) LEF files
define extract_corner
	rm -f $(3)
	mkdir -p $(dir $(3))
	LAYOUT_DEF=$(1) EXTRACT_LEFS="$(4)" EXTRACT_RC=$(EXTRACT_RC) EXTRACT_CORNER=$(2) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$(3) \
	  $(EXTRACT_EXE) -no_splash -no_init -exit -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/extract_corner.tcl \
	  > $(patsubst %.spef,%.log,$(3)) 2>&1 || (tail -20 $(patsubst %.spef,%.log,$(3)); false)
	test -s $(3)
endef

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_PARASITICS)/qsch_slice_$(corner).spef)

$(SLICE_PARASITICS)/qsch_slice_%.spef: $(SLICE_RESULTS)/6_final.def $(STAMPS)/extract.stamp
	$(call extract_corner,$<,$*,$@,$(SLICE_EXTRACT_LEFS))

# abstract of the slice for the top, one corner a session
SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_SUPPLY_ONLY_LAYERS ?= M6
SLICE_ABSTRACT_VIEWS := $(SLICE_ABSTRACT)/qsch_slice.lef $(SLICE_ABSTRACT)/qsch_slice_slow.lib $(SLICE_ABSTRACT)/qsch_slice_fast.lib

# the routed block's views read its extracted wires, $(1) corner
slice_abstract_spef = $(if $(filter 6_final,$(SLICE_ABSTRACT_STAGE)),$(SLICE_PARASITICS)/qsch_slice_$(1).spef)

.PHONY: slice-abstract slice-abstract-typical
slice-abstract: $(SLICE_ABSTRACT_VIEWS) $(SLICE_ABSTRACT)/qsch_slice_typical.lib

# each abstract folder keeps a stamp of its own, so that the views of another
# stage (abstract_gp) do not clear the routed slice's
SLICE_ABSTRACT_STAMP = $(STAMPS)/slice_$(notdir $(SLICE_ABSTRACT)).stamp

$(SLICE_ABSTRACT_STAMP): FORCE
	+@$(STAMP_CMD) $@ $(SLICE_SDC) $(QSCH_ROOT)/flow/scripts/write_abstract.tcl \
	  --value stage=$(SLICE_ABSTRACT_STAGE) --value "open=$(SLICE_SUPPLY_ONLY_LAYERS)" --value "spef=$(call slice_abstract_spef,CORNER)"

# the driving cell of the block's SDC names the slow library and would be counted into every arc
$(SLICE_ABSTRACT)/views.sdc: $(SLICE_ABSTRACT_STAMP)
	mkdir -p $(@D)
	grep -v set_driving_cell $(SLICE_SDC) > $@

$(SLICE_ABSTRACT)/qsch_slice.lef $(SLICE_ABSTRACT)/qsch_slice_slow.lib &: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(SLICE_ABSTRACT)/views.sdc \
  $(call slice_abstract_spef,slow)
	$(call SLICE_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_LEF=1 ABSTRACT_OPEN_LAYERS=$(SLICE_SUPPLY_ONLY_LAYERS) \
	  ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_SPEF=$(call slice_abstract_spef,slow) ABSTRACT_SDC=$(SLICE_ABSTRACT)/views.sdc ABSTRACT_DIR=$(SLICE_ABSTRACT))
	test -s $(SLICE_ABSTRACT)/qsch_slice.lef -a -s $(SLICE_ABSTRACT)/qsch_slice_slow.lib

$(SLICE_ABSTRACT)/qsch_slice_%.lib: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb $(SLICE_ABSTRACT)/views.sdc \
  $(call slice_abstract_spef,%)
	$(call SLICE_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_LEF=0 \
	  ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) ABSTRACT_SPEF=$(call slice_abstract_spef,$*) ABSTRACT_SDC=$(SLICE_ABSTRACT)/views.sdc ABSTRACT_DIR=$(SLICE_ABSTRACT))
	test -s $@

slice-abstract-typical: $(SLICE_ABSTRACT)/qsch_slice_typical.lib

slice-clean:
	rm -rf $(SLICE_ORFS_HOME) $(SLICE_BUILD)/floorplan $(SLICE_BUILD)/*.def $(SLICE_BUILD)/final.gds

# clock tree, routing, fill, final report and GDS
# The global route is judged before the detailed route starts: overflow and the
# slow corner's setup, from the router's log and the corner table of the hook.
SLICE_ROUTE_FLOOR ?= 20
SLICE_ADJUSTED_OVERFLOW ?= 250
ROUTE_REPORT := $(PYTHON) $(QSCH_ROOT)/scripts/route_report.py
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_LOGS := $(SLICE_ORFS_HOME)/logs/asap7/qsch_slice/base
SLICE_REPORTS := $(SLICE_ORFS_HOME)/reports/asap7/qsch_slice/base

SLICE_ROUTED := $(addprefix $(SLICE_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.def 6_final.gds 6_final.spef)

$(SLICE_ROUTED) &: $(SLICE_INPUTS)
	$(call SLICE_ORFS,grt)
	$(ROUTE_REPORT) gate --log $(SLICE_LOGS)/5_1_grt.log --corners $(SLICE_REPORTS)/grt_corners.rpt \
	  --floor $(SLICE_ROUTE_FLOOR) --adjusted-limit $(SLICE_ADJUSTED_OVERFLOW)
	$(call SLICE_ORFS,finish)

$(SLICE_BUILD)/cts.def: $(SLICE_RESULTS)/4_cts.odb
$(SLICE_BUILD)/routed.def: $(SLICE_RESULTS)/5_route.odb

$(SLICE_BUILD)/final.def: $(SLICE_RESULTS)/6_final.def
	cp $< $@

$(SLICE_BUILD)/final.gds: $(SLICE_RESULTS)/6_final.gds
	cp $< $@

$(SLICE_BUILD)/route_summary.txt: $(SLICE_RESULTS)/6_final.odb
	$(ROUTE_REPORT) summary --logs $(SLICE_LOGS) --reports $(SLICE_REPORTS) --out $@

# floorplan picture: memories, channels and logic areas over dimmed wiring, the M6 straps faint
$(SLICE_BUILD)/qsch_slice_routed.png: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def $(QSCH_ROOT)/flow/layout_picture.py
	$(LAYOUT_PYTHON) $(QSCH_ROOT)/flow/layout_picture.py --gds $< --def $(SLICE_BUILD)/final.def \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) --supply-layer M6 \
	  --logic "metering pipeline" --north "ports, group picker, work vector" --mark '^spare_(\d+)_' --out $@

.PHONY: slice-route
slice-route: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/cts.def $(SLICE_BUILD)/routed.def \
  $(SLICE_BUILD)/route_summary.txt $(SLICE_BUILD)/qsch_slice_routed.png

TOP_BUILD ?= $(QSCH_ROOT)/build/qsch_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/qsch_top.v
TOP_SDC ?= $(QSCH_ROOT)/constraints/qsch_top_func.sdc
TOP_VIEWS := $(TOP_BUILD)/views
TOP_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_VIEWS)/fakeregfile_128x64.lef $(ASAP7_LEF)/fakeram7_256x32.lef $(SLICE_ABSTRACT)/qsch_slice.lef

# register file view with room at its pin edge
# The kit's view puts its M4 supply bars 24 nm and its M4 obstruction 76 nm from
# the signal pins, so no wire can reach a pin without a short or a spacing fault.
# The copy starts both 0.176 um (about four M4 tracks) past the pin edge.
$(STAMPS)/top_views.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/macro_lef.py

$(TOP_VIEWS)/fakeregfile_128x64.lef: $(ASAP7_LEF)/fakeregfile_128x64.lef $(STAMPS)/top_views.stamp
	mkdir -p $(@D)
	$(PYTHON) $(QSCH_ROOT)/flow/macro_lef.py --lef $< --out $@ --layer M4 --clearance 0.176
TOP_ORFS_HOME := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_ORFS_HOME)/results/asap7/qsch_top/base
TOP_SCRIPTS := $(addprefix $(QSCH_ROOT)/flow/scripts/,check_constraints.tcl check_endpoints.tcl check_macros.tcl \
  check_supply.tcl global_place_post.tcl layer_rc.tcl macro_place.tcl scan_stitch.tcl scan_swap.tcl spare_cells.tcl top_floorplan.tcl top_pdn.tcl top_pdn_post.tcl \
  top_pins.tcl clock_pre.tcl clock_post.tcl scan_restitch.tcl hold_repair.tcl corner_table.tcl route_gate.tcl route_hold.tcl \
  final_corners.tcl)

# The top's synthesis reads the slice's slow view, so the view is brought up to
# date first wherever the slice's layout can make it.
$(STAMPS)/synth_top.stamp: | $(if $(wildcard $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb),$(SLICE_ABSTRACT)/qsch_slice_slow.lib)

# outline, slots, pin spans and channel table of the top from the slice's view and the top's netlist
$(STAMPS)/top_floorplan.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/floorplan.py --value "lefs=$(TOP_LEFS)" --value "region=$(TOP_REGION_WIDTH)"

$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_NETLIST) $(SLICE_ABSTRACT_VIEWS) $(TOP_VIEWS)/fakeregfile_128x64.lef $(STAMPS)/top_floorplan.stamp
	mkdir -p $(TOP_BUILD)/floorplan
	$(PYTHON) $(QSCH_ROOT)/flow/floorplan.py --level qsch_top --netlist $(TOP_NETLIST) --region-width $(TOP_REGION_WIDTH) \
	  --slice-lef $(SLICE_ABSTRACT)/qsch_slice.lef \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) \
	  --out $(TOP_BUILD)/floorplan | tee $(TOP_BUILD)/floorplan/floorplan.txt

$(STAMPS)/top_flow.stamp: FORCE
	+@$(STAMP_CMD) $@ $(TOP_SDC) $(QSCH_ROOT)/flow/qsch_top/config.mk $(TOP_SCRIPTS) $(QSCH_ROOT)/flow/qsch_top/pins_frozen.tcl \
	  --value "hold=$(HOLD_SETTINGS)" --value "gates=$(TOP_CLOCK_GATE_ADVANCE)" \
	  --value "route_hold=$(TOP_ROUTE_HOLD_MARGIN)"

$(TOP_RESULTS)/inputs.stamp: $(TOP_BUILD)/floorplan/floorplan.mk $(TOP_NETLIST) $(SLICE_ABSTRACT_VIEWS) $(TOP_VIEWS)/fakeregfile_128x64.lef \
  $(STAMPS)/top_flow.stamp
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-9]_*
	touch $@

TOP_INPUTS := $(TOP_RESULTS)/inputs.stamp
TOP_ORFS = $(call orfs,qsch_top,$(TOP_ORFS_HOME),SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_BUILD=$(SLICE_BUILD) SLICE_ABSTRACT=$(SLICE_ABSTRACT) TOP_BUILD=$(TOP_BUILD) CTS_ARGS='$(PNR_CTS_ARGS)' $(1),$(TOP_RESULTS),$(TOP_SCRIPTS))

.PHONY: top-floorplan-plan top-floorplan top-place top-check top-image top-clean

top-floorplan-plan: $(TOP_BUILD)/floorplan/floorplan.mk

top-floorplan: $(TOP_INPUTS)
	$(call TOP_ORFS,floorplan)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(TOP_BUILD)/floorplan.def

top-place: $(TOP_INPUTS)
	$(call TOP_ORFS,place)
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/global_place.def $(TOP_BUILD)/placed.def \
	  $(TOP_BUILD)/placed_corners.rpt

top-check: $(TOP_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_top --legal \
	  --def $(TOP_BUILD)/placed.def \
	  --plan $(TOP_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_top/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_top.limits.toml --spares $(TOP_RESULTS)/spare_plan.json \
	  --view $(TOP_ABSTRACT)/qsch_top.lef --outline $(TOP_OUTLINE) --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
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
	rm -rf $(TOP_ORFS_HOME) $(TOP_BUILD)/floorplan $(TOP_BUILD)/*.def $(TOP_BUILD)/final.gds

# clock tree, routing, fill, final report and GDS, the slices' GDS merged in
TOP_ROUTE_FLOOR ?= 20
# The top's global route of the revised netlist ends at about 260 tracks over
# the adjusted capacity with no edge short of tracks, mostly M4 and M2 in the
# S0/S1 channel and at the notch's inner corner. Runs at 212 routed to zero
# violations, so the gate allows 300 and the DRC check judges the result.
TOP_ADJUSTED_OVERFLOW ?= 300
TOP_LOGS := $(TOP_ORFS_HOME)/logs/asap7/qsch_top/base
TOP_REPORTS := $(TOP_ORFS_HOME)/reports/asap7/qsch_top/base
TOP_ROUTED := $(addprefix $(TOP_RESULTS)/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.def 6_final.gds 6_final.spef)

$(TOP_ROUTED) &: $(TOP_INPUTS) $(SLICE_BUILD)/final.gds
	$(call TOP_ORFS,grt)
	$(ROUTE_REPORT) gate --log $(TOP_LOGS)/5_1_grt.log --corners $(TOP_REPORTS)/grt_corners.rpt \
	  --floor $(TOP_ROUTE_FLOOR) --adjusted-limit $(TOP_ADJUSTED_OVERFLOW)
	$(call TOP_ORFS,finish)

$(TOP_BUILD)/cts.def: $(TOP_RESULTS)/4_cts.odb
$(TOP_BUILD)/routed.def: $(TOP_RESULTS)/5_route.odb

$(TOP_BUILD)/final.def: $(TOP_RESULTS)/6_final.def
	cp $< $@

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

$(TOP_BUILD)/route_summary.txt: $(TOP_RESULTS)/6_final.odb
	$(ROUTE_REPORT) summary --logs $(TOP_LOGS) --reports $(TOP_REPORTS) --out $@

$(TOP_BUILD)/qsch_top_routed.png: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(QSCH_ROOT)/flow/layout_picture.py
	$(LAYOUT_PYTHON) $(QSCH_ROOT)/flow/layout_picture.py --gds $< --def $(TOP_BUILD)/final.def \
	  $(foreach lef,$(TOP_LEFS),--lef $(lef)) --partition qsch_slice --supply-layer M8 --supply-layer M9 \
	  --logic "top logic" --blockage "notch, submission-queue manager" --mark '^spare_(\d+)_' --width 1200 --out $@

.PHONY: top-route
top-route: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/cts.def $(TOP_BUILD)/routed.def \
  $(TOP_BUILD)/route_summary.txt $(TOP_BUILD)/qsch_top_routed.png

.PHONY: gds
gds: $(SLICE_BUILD)/final.gds $(TOP_BUILD)/final.gds

# each level through its clock tree and repair, and the hold buffers by class
# at each stage that the build folder holds
.PHONY: slice-tree top-tree hold-report
slice-tree: $(SLICE_INPUTS)
	$(call SLICE_ORFS,cts)

top-tree: $(TOP_INPUTS)
	$(call TOP_ORFS,cts)

HOLD_REPORT_ODBS = $(wildcard $(foreach results,$(SLICE_RESULTS) $(TOP_RESULTS),$(addprefix $(results)/,4_cts.odb 5_1_grt.odb 6_final.odb)))

hold-report:
	@test -n "$(HOLD_REPORT_ODBS)" || { echo "no layout after the clock tree in $(SLICE_RESULTS) or $(TOP_RESULTS)"; exit 1; }
	@for odb in $(HOLD_REPORT_ODBS); do \
	  report=$$(dirname $$odb | sed 's|/orfs/results/.*||')/hold_$$(basename $$odb .odb).rpt; \
	  LAYOUT_ODB=$$odb HOLD_REPORT=$$report $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) \
	    $(QSCH_ROOT)/flow/scripts/hold_report.tcl > $$report.log 2>&1 || { tail -5 $$report.log; exit 1; }; \
	  echo "$$odb:"; cat $$report; \
	done

.PHONY: slice-check
slice-check: $(SLICE_BUILD)/placed.def
	$(PYTHON) $(QSCH_ROOT)/scripts/check_floorplan.py --level qsch_slice --legal \
	  --def $(SLICE_BUILD)/placed.def \
	  --plan $(SLICE_BUILD)/floorplan/floorplan.json \
	  --config $(QSCH_ROOT)/flow/qsch_slice/config.mk \
	  --limits $(QSCH_ROOT)/signoff/qsch_slice.limits.toml --spares $(SLICE_RESULTS)/spare_plan.json \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef))

# every level of revisions C and D to GDS, then sign-off and the own checks
# Release 1.3 builds revision C from its own synthesis and revision D by the
# debt ECO on C's routed slice; A0, A1 and revision B are release 1.2's and its
# commit builds them. Each level is built by a make call of its own, so that
# the top's synthesis and views see the routed slice and D's ECO starts from
# C's slice. Sign-off runs each revision's slice, then its top, whose levels
# check reads the slice's run; the two revisions go side by side, each run in a
# folder of its own, and the project's own checks run beside them, so that two
# sign-offs of SIGNOFF_JOBS and one check of LAYOUT_THREADS share the machine:
# 5, 5 and 4 of its 15 cores by default. LAYOUT_THREADS also fixes the layouts,
# which repeat exactly at one thread count; the recorded figures are of 4.
# Every run and check goes on when another fails; the target fails unless every
# level says SIGNOFF PASS and every check passes or is a miss that
# signoff/pending lists. summary.txt gives each verdict and check, and
# bench.txt the bench's run times from each run's notes.
# SIGNOFF_FLAGS=--release makes each run a release run (make release).
SIGNOFF ?= signoff
SIGNOFF_OUT ?= $(QSCH_ROOT)/build/signoff
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory
SIGNOFF_LEVELS := qsch_slice_c qsch_top_c qsch_slice_revd qsch_top_revd

# the top of revision D: C's top layout with D's slices
SIGNOFF_REVD_TOP_VARS := -D top_name=qsch_top_revd -D design_dir=build/revd/designs \
  -D slice_views=build/revd/qsch_slice/abstract -D slice_gds=build/revd/qsch_slice/final.gds \
  -D slice_report=$(patsubst $(QSCH_ROOT)/%,%,$(SIGNOFF_OUT))/qsch_slice_revd/report.json \
  -D top_gds=build/revd/qsch_top/final.gds
SIGNOFF_C_TOP_VARS := -D slice_report=$(patsubst $(QSCH_ROOT)/%,%,$(SIGNOFF_OUT))/qsch_slice_c/report.json

# $(1) level, $(2) configuration and variables; the verdict is the log's last line
define signoff_level
$(SIGNOFF) run $(2) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
echo "$(1): $$(tail -1 $(SIGNOFF_OUT)/$(1).log)" > $(SIGNOFF_OUT)/$(1).verdict
endef

# own checks: name and make targets
SIGNOFF_CHECKS := c-checks:c-checks c-hold-buffers:c-hold-buffers c-equivalence:c-equivalence-routed \
  revd-checks:d-checks revd-equivalence:d-equivalence

.PHONY: signoff signoff-runs signoff-verdict release
signoff:
	$(SIGNOFF_MAKE) c-top c-pictures
	$(SIGNOFF_MAKE) d-top
	$(SIGNOFF_MAKE) signoff-runs
	$(SIGNOFF_MAKE) signoff-verdict

# every level's verdict line and every check's result, read from the summary
signoff-verdict:
	@cat $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/bench.txt
	@test $$(grep -c -E '^[a-z0-9_]+: SIGNOFF PASS( |$$)' $(SIGNOFF_OUT)/summary.txt) = $(words $(SIGNOFF_LEVELS)) \
	  -a $$(grep -c -E ': (pass|listed miss)$$' $(SIGNOFF_OUT)/summary.txt) = $(words $(SIGNOFF_CHECKS)) \
	  -a $$(wc -l < $(SIGNOFF_OUT)/summary.txt) = $(words $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS)) \
	  || { echo "not signed off: see $(SIGNOFF_OUT)/summary.txt"; exit 1; }

signoff-runs:
	rm -rf $(SIGNOFF_OUT)
	mkdir -p $(SIGNOFF_OUT)
	cd $(QSCH_ROOT) && \
	{ $(call signoff_level,qsch_slice_c,signoff/qsch_slice_c.toml); \
	  $(call signoff_level,qsch_top_c,signoff/qsch_top_c.toml $(SIGNOFF_C_TOP_VARS)); } & \
	{ $(call signoff_level,qsch_slice_revd,signoff/qsch_slice_revd.toml); \
	  $(call signoff_level,qsch_top_revd,signoff/qsch_top_c.toml $(SIGNOFF_REVD_TOP_VARS)); } & \
	for check in $(SIGNOFF_CHECKS); do \
	  name=$${check%%:*}; targets=$$(echo $${check#*:} | tr , ' '); \
	  if $(SIGNOFF_MAKE) $$targets > $(SIGNOFF_OUT)/$$name.log 2>&1; then \
	    if [ -s $(SIGNOFF_OUT)/$$name.listed ]; then result="listed miss"; else result=pass; fi; \
	  else result=FAIL; fi; \
	  echo "$$name: $$result" > $(SIGNOFF_OUT)/$$name.check; \
	done; \
	wait
	cat $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).verdict) \
	  $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_OUT)/$(firstword $(subst :, ,$(check))).check) > $(SIGNOFF_OUT)/summary.txt
	$(PYTHON) $(QSCH_ROOT)/scripts/bench_times.py $(foreach level,$(SIGNOFF_LEVELS),--run $(level)=$(SIGNOFF_OUT)/$(level)/report.json) \
	  > $(SIGNOFF_OUT)/bench.txt || echo "bench times: a report could not be read" >> $(SIGNOFF_OUT)/bench.txt

release:
	$(MAKE) -f $(QSCH_ROOT)/flow/flow.mk signoff SIGNOFF_FLAGS=--release
	$(SIGNOFF_MAKE) c-handoff d-handoff

# placed timing by corner, one corner a session
$(STAMPS)/corner_report.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/scripts/corner_report.tcl

# $(1) call of the stock flow, $(2) report
define corner_report
	$(call $(1),run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/corner_report.tcl RUN_LOG_NAME_STEM=corner_slow CORNERS=slow CORNER_REPORT=$(2).slow)
	$(call $(1),run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/corner_report.tcl RUN_LOG_NAME_STEM=corner_fast CORNERS=fast CORNER_REPORT=$(2).fast)
	printf '%-10s %-5s %-5s %9s %10s %6s\n' level corner check worst/ps tns/ps failing > $(2)
	cat $(2).slow $(2).fast >> $(2)
	rm -f $(2).slow $(2).fast
	cat $(2)
endef

$(SLICE_BUILD)/placed_corners.rpt: $(SLICE_RESULTS)/3_place.odb $(STAMPS)/corner_report.stamp
	$(call corner_report,SLICE_ORFS,$@)

$(TOP_BUILD)/placed_corners.rpt: $(TOP_RESULTS)/3_place.odb $(STAMPS)/corner_report.stamp
	$(call corner_report,TOP_ORFS,$@)

.PHONY: corner-report flat-estimate
corner-report: $(SLICE_BUILD)/placed_corners.rpt $(TOP_BUILD)/placed_corners.rpt

# flat estimate of the paths between the slices and the top
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(addprefix $(ASAP7_NLDM)/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_128x64.lib)
FLAT_BUILD := $(TOP_BUILD)/flat
FLAT_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(sort $(filter-out $(SLICE_ABSTRACT)/%,$(SLICE_LEFS) $(TOP_LEFS)))

$(STAMPS)/flat_estimate.stamp: FORCE
	+@$(STAMP_CMD) $@ $(TOP_SDC) $(QSCH_ROOT)/flow/scripts/placed_views.tcl $(QSCH_ROOT)/flow/scripts/flat_estimate.tcl

# $(1) database, $(2) libraries, $(3) level
define placed_views
	VIEWS_ODB=$(1) VIEWS_LIBS="$(2)" VIEWS_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  VIEWS_SPEF=$(FLAT_BUILD)/$(3).spef VIEWS_NETLIST=$(FLAT_BUILD)/$(3).v \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/placed_views.tcl > $(FLAT_BUILD)/$(3)_views.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/$(3)_views.log; false)
	test -s $(FLAT_BUILD)/$(3).spef -a -s $(FLAT_BUILD)/$(3).v
endef

$(TOP_BUILD)/flat_estimate.rpt: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb $(SLICE_ABSTRACT)/qsch_slice_slow.lib \
  $(STAMPS)/flat_estimate.stamp
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	$(call placed_views,$(SLICE_RESULTS)/3_place.odb,$(SLOW_LIBS),qsch_slice)
	$(call placed_views,$(TOP_RESULTS)/3_place.odb,$(SLOW_LIBS) $(SLICE_ABSTRACT)/qsch_slice_slow.lib,qsch_top)
	FLAT_TOP=qsch_top FLAT_BLOCK=qsch_slice FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(SLOW_LIBS)" \
	  FLAT_TOP_NETLIST=$(FLAT_BUILD)/qsch_top.v FLAT_BLOCK_NETLIST=$(FLAT_BUILD)/qsch_slice.v \
	  FLAT_TOP_SPEF=$(FLAT_BUILD)/qsch_top.spef FLAT_BLOCK_SPEF=$(FLAT_BUILD)/qsch_slice.spef \
	  FLAT_SDC=$(TOP_SDC) FLAT_REPORT=$@.part \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/flat_estimate.tcl > $(FLAT_BUILD)/flat_estimate.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/flat_estimate.log; false)
	mv $@.part $@
	@tail -4 $(FLAT_BUILD)/flat_estimate.log
	@echo "report: $@"

flat-estimate: $(TOP_BUILD)/flat_estimate.rpt

# extracted wires of the top, as the slice's
TOP_PARASITICS ?= $(TOP_BUILD)/parasitics
TOP_EXTRACT_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_LEFS)

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_PARASITICS)/qsch_top_$(corner).spef)

$(TOP_PARASITICS)/qsch_top_%.spef: $(TOP_RESULTS)/6_final.def $(STAMPS)/extract.stamp
	$(call extract_corner,$<,$*,$@,$(TOP_EXTRACT_LEFS))

# abstract of the top, written like the slice's, one corner a session
# The view gives the straps of the top layer (M9) as supply pins, and M9 is
# opened. M8 keeps its obstruction, because its straps are not in the view.
# The top's frozen outline, a box less its northeast notch (width and height
# of each), is what top-check holds the view to.
TOP_OUTLINE := 489.456 247.860 233.064 119.340
TOP_ABSTRACT ?= $(TOP_BUILD)/abstract
TOP_SUPPLY_ONLY_LAYERS ?= M9
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/qsch_top.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/qsch_top_$(corner).lib)

# the top's configuration names no typical libraries, so the view's session is given them
TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeram7_256x32.lib \
  $(SLICE_ABSTRACT)/qsch_slice_typical.lib

# $(1) corner, $(2) 1 to write the LEF too
TOP_ABSTRACT_RUN = $(call TOP_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) \
  CORNERS=$(1) ABSTRACT_CORNER=$(1) ABSTRACT_LEF=$(2) ABSTRACT_OPEN_LAYERS='$(TOP_SUPPLY_ONLY_LAYERS)' \
  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(TOP_PARASITICS)/qsch_top_$(1).spef ABSTRACT_SDC=$(TOP_ABSTRACT)/views.sdc \
  ABSTRACT_DIR=$(TOP_ABSTRACT) TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)')

$(STAMPS)/top_abstract.stamp: FORCE
	+@$(STAMP_CMD) $@ $(TOP_SDC) $(QSCH_ROOT)/flow/scripts/write_abstract.tcl --value "open=$(TOP_SUPPLY_ONLY_LAYERS)"

$(TOP_ABSTRACT)/views.sdc: $(STAMPS)/top_abstract.stamp
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $@

# the writer obstructs the whole box, notch included, so its view is kept as
# qsch_top_box.lef and cut to the routed layout's L below
$(TOP_ABSTRACT)/qsch_top_box.lef $(TOP_ABSTRACT)/qsch_top_slow.lib &: $(TOP_RESULTS)/6_final.odb $(TOP_ABSTRACT)/views.sdc \
  $(SLICE_ABSTRACT)/qsch_slice_slow.lib $(TOP_PARASITICS)/qsch_top_slow.spef
	rm -f $(TOP_ABSTRACT)/qsch_top.lef $(TOP_ABSTRACT)/qsch_top_box.lef $(TOP_ABSTRACT)/qsch_top_slow.lib
	$(call TOP_ABSTRACT_RUN,slow,1)
	mv $(TOP_ABSTRACT)/qsch_top.lef $(TOP_ABSTRACT)/qsch_top_box.lef
	test -s $(TOP_ABSTRACT)/qsch_top_box.lef -a -s $(TOP_ABSTRACT)/qsch_top_slow.lib

$(STAMPS)/top_outline_view.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/outline_lef.py --value "open_pins=$(TOP_VIEW_OPEN_PINS)"

# TOP_VIEW_OPEN_PINS = 1 also opens each signal pin's layer over the pin and its
# channel to the edge, as A1's view does
TOP_VIEW_OPEN_PINS ?= 0
$(TOP_ABSTRACT)/qsch_top.lef: $(TOP_ABSTRACT)/qsch_top_box.lef $(TOP_RESULTS)/6_final.def $(STAMPS)/top_outline_view.stamp
	$(PYTHON) $(QSCH_ROOT)/flow/outline_lef.py --lef $< --def $(TOP_RESULTS)/6_final.def \
	  $(if $(filter 1,$(TOP_VIEW_OPEN_PINS)),--open-pins --tech-lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef) --out $@

# the floorplan check also holds the view to the frozen outline
top-check: $(TOP_ABSTRACT)/qsch_top.lef

$(TOP_ABSTRACT)/qsch_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_ABSTRACT)/views.sdc $(SLICE_ABSTRACT)/qsch_slice_%.lib \
  $(TOP_PARASITICS)/qsch_top_%.spef
	rm -f $@
	$(call TOP_ABSTRACT_RUN,$*,0)
	test -s $@

.PHONY: top-abstract
top-abstract: $(TOP_ABSTRACT_VIEWS)

# The hand-off and the flat timing take each level's routed database as it
# stands. Its inputs stamps are marked old, so that a changed source does not
# start a new layout here (slice-route and top-route do that).
ROUTED_FILES := $(foreach results,$(SLICE_RESULTS) $(TOP_RESULTS),$(addprefix $(results)/,6_final.odb 6_final.v 6_final.spef)) \
  $(SLICE_BUILD)/final.gds $(TOP_BUILD)/final.gds
AS_ROUTED = $(MAKE) -f $(QSCH_ROOT)/flow/flow.mk -o $(SLICE_INPUTS) -o $(TOP_INPUTS)

define routed_present
	@for file in $(ROUTED_FILES); do \
	  test -s $$file || { echo "$$file is missing: make slice-route top-route writes it"; exit 1; }; \
	done
endef

# outline and pin tables of the integration notes, from the routed top and its view
# OUTLINE_RUN names the run whose layout the build folder holds. A later
# revision's makefile may point the tables at its own top.
OUTLINE_RUN ?= release-1.1
OUTLINE_DEF ?= $(TOP_RESULTS)/6_final.def
OUTLINE_VIEW ?= $(TOP_ABSTRACT)/qsch_top.lef

.PHONY: outline-table
outline-table:
	@for file in $(OUTLINE_DEF) $(OUTLINE_VIEW); do \
	  test -s $$file || { echo "$$file is missing: the routed top and its view write it"; exit 1; }; \
	done
	$(PYTHON) $(QSCH_ROOT)/scripts/outline_table.py --def $(OUTLINE_DEF) --view $(OUTLINE_VIEW) --run $(OUTLINE_RUN) \
	  --command "make outline-table OUTLINE_RUN=$(OUTLINE_RUN)" --out $(QSCH_ROOT)/doc/outline.rst

# hand-off views of each level
HANDOFF ?= $(QSCH_ROOT)/build/handoff
HANDOFF_LEVELS := qsch_slice qsch_top
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) $(HANDOFF_SDCS)

define copy_file
	mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF)/qsch_slice/qsch_slice.gds: $(SLICE_BUILD)/final.gds
	$(copy_file)

$(HANDOFF)/qsch_slice/qsch_slice.lef: $(SLICE_ABSTRACT)/qsch_slice.lef
	$(copy_file)

$(HANDOFF)/qsch_slice/qsch_slice.v: $(SLICE_RESULTS)/6_final.v
	$(copy_file)

$(HANDOFF)/qsch_slice/qsch_slice_%.lib: $(SLICE_ABSTRACT)/qsch_slice_%.lib
	$(copy_file)

$(HANDOFF)/qsch_slice/qsch_slice_%.spef: $(SLICE_PARASITICS)/qsch_slice_%.spef
	$(copy_file)

$(HANDOFF)/qsch_top/qsch_top.gds: $(TOP_BUILD)/final.gds
	$(copy_file)

$(HANDOFF)/qsch_top/qsch_top.lef: $(TOP_ABSTRACT)/qsch_top.lef
	$(copy_file)

$(HANDOFF)/qsch_top/qsch_top.v: $(TOP_RESULTS)/6_final.v
	$(copy_file)

$(HANDOFF)/qsch_top/qsch_top_%.lib: $(TOP_ABSTRACT)/qsch_top_%.lib
	$(copy_file)

$(HANDOFF)/qsch_top/qsch_top_%.spef: $(TOP_PARASITICS)/qsch_top_%.spef
	$(copy_file)

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > $@

.PHONY: handoff handoff-views
handoff:
	$(routed_present)
	$(AS_ROUTED) handoff-views

handoff-views: $(HANDOFF)/SHA256SUMS
	@cd $(HANDOFF) && ls -l $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# flat timing of the routed levels, one mode and corner a session
# The files are named with their dates, because the kit also holds a later
# SIMPLE_RVT_FF file that the layout does not read, whose delays would win.
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,AO_$(vt)_FF_nldm_211120.lib.gz \
  INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz)) \
  $(addprefix $(ASAP7_NLDM)/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_128x64.lib)
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
  INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz)) \
  $(addprefix $(ASAP7_NLDM)/,fakeram_256x64.lib fakeram7_256x32.lib fakeregfile_128x64.lib)
FLAT_TIMING_BUILD := $(TOP_BUILD)/flat_timing
FLAT_TIMING_REPORT := $(TOP_BUILD)/flat_timing.rpt
# loaded drivers allowed without full parasitics
FLAT_UNANNOTATED_LIMIT ?= 0

# each level's netlist and wires, the base's unless a revision's are given, and
# the exceptions of the slice's own layout, read under each instance
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_PARASITICS ?= $(SLICE_PARASITICS)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= $(TOP_PARASITICS)
FLAT_BLOCK_SDC ?=

FLAT_TIMING_INPUTS := $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_SDC) \
  $(foreach corner,slow fast,$(FLAT_SLICE_PARASITICS)/qsch_slice_$(corner).spef $(FLAT_TOP_PARASITICS)/qsch_top_$(corner).spef)

$(STAMPS)/flat_timing.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/constraints/qsch_top_func.sdc $(QSCH_ROOT)/constraints/qsch_top_shift.sdc \
	  $(QSCH_ROOT)/flow/scripts/flat_timing.tcl --value "limit=$(FLAT_UNANNOTATED_LIMIT)"

# $(1) mode, $(2) corner, $(3) libraries; a failed session is noted and the others still run
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_LEFS="$(FLAT_LEFS)" FLAT_TOP=qsch_top FLAT_BLOCK=qsch_slice \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_BLOCK_SDC="$(FLAT_BLOCK_SDC)" \
  FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/qsch_top_$(2).spef FLAT_BLOCK_SPEF=$(FLAT_SLICE_PARASITICS)/qsch_slice_$(2).spef \
  FLAT_SDC=$(QSCH_ROOT)/constraints/qsch_top_$(1).sdc FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  FLAT_REPORT=$(FLAT_TIMING_BUILD)/$(1)_$(2).rpt FLAT_ROWS=$(FLAT_TIMING_BUILD)/$(1)_$(2).rows \
  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/flat_timing.tcl > $(FLAT_TIMING_BUILD)/$(1)_$(2).log 2>&1 \
  || { echo "$(1) $(2): $$(grep -h ERROR $(FLAT_TIMING_BUILD)/$(1)_$(2).log | tail -1)" >> $(FLAT_TIMING_BUILD)/failures; status=1; };

$(FLAT_TIMING_BUILD)/flat_timing.passed: $(FLAT_TIMING_INPUTS) $(STAMPS)/flat_timing.stamp
	rm -rf $(FLAT_TIMING_BUILD) $(FLAT_TIMING_REPORT)
	mkdir -p $(FLAT_TIMING_BUILD)
	status=0; \
	$(call flat_session,func,slow,$(SLOW_LIBS)) \
	$(call flat_session,func,fast,$(FAST_LIBS)) \
	$(call flat_session,shift,slow,$(SLOW_LIBS)) \
	$(call flat_session,shift,fast,$(FAST_LIBS)) \
	{ echo "Flat timing of qsch_top with its four qsch_slice instances"; \
	  echo ""; \
	  echo "Netlists: $(FLAT_TOP_NETLIST), $(FLAT_SLICE_NETLIST), linked flat"; \
	  echo "Parasitics: extracted from each level's routed database (qsch_top_CORNER.spef, and qsch_slice_CORNER.spef read under each instance)"; \
	  echo "Constraints: the top's func and shift SDCs$(if $(FLAT_BLOCK_SDC), and $(notdir $(FLAT_BLOCK_SDC)) under each slice), clocks propagated on the routed trees"; \
	  echo "Checks: setup at the slow corner, hold at the fast corner; crossing paths pass a slice pin other than the clock"; \
	  echo "Port budgets: counted from the mean clock arrival over every register of the flat design, the slices' included"; \
	  echo "Fails on: negative slack, a missing input, more than $(FLAT_UNANNOTATED_LIMIT) loaded drivers without full parasitics"; \
	  echo ""; \
	  printf '%-6s %-7s %-6s %-9s %9s %8s %12s\n' mode corner check paths worst/ps failing unannotated; \
	  cat $(foreach session,func_slow func_fast shift_slow shift_fast,$(FLAT_TIMING_BUILD)/$(session).rows) 2>/dev/null; \
	  echo ""; \
	  if [ $$status = 0 ]; then echo "Result: pass"; else echo "Result: FAIL"; cat $(FLAT_TIMING_BUILD)/failures; fi; \
	  echo ""; \
	  cat $(foreach session,func_slow func_fast shift_slow shift_fast,$(FLAT_TIMING_BUILD)/$(session).rpt) 2>/dev/null; } > $(FLAT_TIMING_REPORT); \
	sed -n '/^mode /,/^Result/p' $(FLAT_TIMING_REPORT); \
	cat $(FLAT_TIMING_BUILD)/failures 2>/dev/null; \
	echo "report: $(FLAT_TIMING_REPORT)"; \
	test $$status = 0
	touch $@

.PHONY: flat-timing
flat-timing:
	$(routed_present)
	$(AS_ROUTED) $(FLAT_TIMING_BUILD)/flat_timing.passed

# hand-off constraints, one file for each mode and corner
# The sign-off SDCs take their port delays from the mean clock arrival at the
# block's registers, which only the sign-off tool's helper measures. Each
# hand-off file is the mode's SDC with that arrival measured on the routed
# layout at its corner and written into the port delays as a number, so that
# any timer reads it alone.
HANDOFF_SDC_EXE ?= openroad
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)

$(STAMPS)/handoff_sdc.stamp: FORCE
	+@$(STAMP_CMD) $@ $(QSCH_ROOT)/flow/scripts/handoff_sdc.tcl --value "exe=$(HANDOFF_SDC_EXE)"

# $(1) file, $(2) mode's SDC, $(3) corner, $(4) routed DEF, $(5) LEF files, $(6) libraries, $(7) wires, $(8) stamp of the SDC
define handoff_sdc_rule
$(strip $(1)): $(4) $(7) $(filter-out $(ASAP7_NLDM)/%,$(6)) $(8) $$(STAMPS)/handoff_sdc.stamp
	mkdir -p $$(@D)/logs
	HANDOFF_LEFS="$(strip $(5))" HANDOFF_LIBS="$(strip $(6))" HANDOFF_DEF=$(strip $(4)) HANDOFF_SPEF=$(strip $(7)) \
	  HANDOFF_SDC=$(strip $(2)) HANDOFF_CORNER=$(strip $(3)) HANDOFF_OUT=$$@.part \
	  $$(HANDOFF_SDC_EXE) -no_splash -no_init -exit -threads $$(LAYOUT_THREADS) $$(QSCH_ROOT)/flow/scripts/handoff_sdc.tcl \
	  > $$(@D)/logs/$$(@F).log 2>&1 || (tail -20 $$(@D)/logs/$$(@F).log; false)
	mv $$@.part $$@
endef

$(STAMPS)/handoff_constraints.stamp: FORCE
	+@$(STAMP_CMD) $@ $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(QSCH_ROOT)/constraints/$(level)_$(mode).sdc))

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(HANDOFF)/qsch_slice/qsch_slice_$(mode)_$(corner).sdc,$(QSCH_ROOT)/constraints/qsch_slice_$(mode).sdc,\
    $(corner),$(SLICE_RESULTS)/6_final.def,$(SLICE_EXTRACT_LEFS),$(HANDOFF_LIBS_$(corner)),\
    $(SLICE_PARASITICS)/qsch_slice_$(corner).spef,$(STAMPS)/handoff_constraints.stamp))\
  $(eval $(call handoff_sdc_rule,$(HANDOFF)/qsch_top/qsch_top_$(mode)_$(corner).sdc,$(QSCH_ROOT)/constraints/qsch_top_$(mode).sdc,\
    $(corner),$(TOP_RESULTS)/6_final.def,$(TOP_EXTRACT_LEFS),$(HANDOFF_LIBS_$(corner)) $(SLICE_ABSTRACT)/qsch_slice_$(corner).lib,\
    $(TOP_PARASITICS)/qsch_top_$(corner).spef,$(STAMPS)/handoff_constraints.stamp))))
