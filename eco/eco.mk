QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# revision B
# The frozen project builds the base revision. Revision B is the same project
# with every patch of eco/ applied to a copy, revision A1's first, and its slice
# is A1's routed slice changed in place by the ECO script.
REVB_BUILD ?= $(QSCH_ROOT)/build/revb
REVB_TREE := $(REVB_BUILD)/tree
REVB_PATCHES ?= $(sort $(wildcard $(QSCH_ROOT)/eco/a1-*.patch)) $(sort $(wildcard $(QSCH_ROOT)/eco/revb-*.patch))

# the revision that the ECO starts from, A1 by default: its routed slice, its
# synthesis, its exceptions and its top, and the targets that build them
# Revision D, the same ECO on revision C, sets these in C's make file.
REVB_START_RESULTS ?= $(A1_RESULTS)
REVB_START_SDC ?= $(A1_RESULTS)/6_1_fill.sdc
REVB_START_SYNTH ?= $(A1_SYNTH)
REVB_START_SLICE ?= $(A1_SLICE)
REVB_BLOCK_SDC ?= $(A1_SLICE_SDC)
REVB_START_TARGET ?= a1-eco
REVB_TOP_START_TARGET ?= a1-top
REVB_TOP_ABSTRACT_TARGET ?= a1-top-abstract
REVB_TOP_START_RESULTS ?= $(A1_TOP_RESULTS)
REVB_TOP_START_PARASITICS ?= $(A1_TOP_PARASITICS)
REVB_TOP_START_ABSTRACT ?= $(A1_TOP_ABSTRACT)
REVB_FOLDERS := rtl tb model designs constraints flow scripts tests doc checks

$(STAMPS)/revb_tree.stamp: FORCE
	+@$(STAMP_CMD) $@ $(addprefix $(QSCH_ROOT)/,$(REVB_FOLDERS)) $(REVB_PATCHES)

$(REVB_TREE)/applied: $(STAMPS)/revb_tree.stamp
	rm -rf $(REVB_TREE) $(REVB_BUILD)/designs
	mkdir -p $(REVB_TREE)
	cp -r $(addprefix $(QSCH_ROOT)/,$(REVB_FOLDERS)) $(REVB_TREE)
	for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(REVB_TREE) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for level in qsch_slice qsch_top; do \
	  $(PYTHON) $(QSCH_ROOT)/scripts/revision_design.py --design $(REVB_TREE)/designs/$$level.json \
	    --prefix $(patsubst $(QSCH_ROOT)/%,%,$(REVB_TREE)) --out $(REVB_BUILD)/designs/$$level.json || exit 1; \
	done
	touch $@

# the copy's sources are known only once it is written, so the later targets run in a make of their own
REVB_SLICE_RTL = $(call design_files,$(REVB_TREE)/designs/qsch_slice.json)
REVB_SYNTH ?= $(REVB_BUILD)/synth/qsch_slice.v
REVB_SYNTH_SDC = $(REVB_TREE)/constraints/qsch_slice_func.sdc
REVB_MAKE = $(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory

.PHONY: revb-tree revb-synth revb-eco revb-slice revb-equivalence revb-top revb-handoff revb-checks

revb-tree: $(REVB_TREE)/applied

revb-synth: revb-tree
	$(REVB_MAKE) $(REVB_SYNTH)

# Synthesis follows the choices of the base's run, so that what the patch leaves
# alone is built with the cells that the base's layout holds.
REVB_LIKE := $(dir $(SLICE_SYNTH))choices.txt

$(REVB_LIKE): $(SLICE_SYNTH)

$(STAMPS)/revb_synth.stamp: $(REVB_LIKE) FORCE
	+@$(STAMP_CMD) $@ tools/synth.tcl $(REVB_SYNTH_SDC) $(addprefix $(REVB_TREE)/,$(REVB_SLICE_RTL)) $(REVB_LIKE)

$(REVB_SYNTH): $(STAMPS)/revb_synth.stamp
	$(if $(REVB_SLICE_RTL),,$(error no sources in $(REVB_TREE)/designs/qsch_slice.json: make revb-tree writes them))
	$(call synth_run,qsch_slice,block,$@,$(REVB_SYNTH_SDC),$(REVB_SLICE_RTL),$(REVB_TREE),$(REVB_LIKE))

# the ECO on the routed slice
# The stage starts from A1's routed database every time that database, the
# netlists or the scripts change. The patch is found by comparing A1's and
# revision B's synthesized netlists and is written into a copy of the routed
# database.
REVB_ORFS_HOME := $(REVB_BUILD)/orfs
REVB_SLICE := $(REVB_BUILD)/qsch_slice
REVB_RESULTS := $(REVB_ORFS_HOME)/results/asap7/qsch_slice/revb
REVB_LOGS := $(REVB_ORFS_HOME)/logs/asap7/qsch_slice/revb
REVB_REPORTS := $(REVB_ORFS_HOME)/reports/asap7/qsch_slice/revb
REVB_ORFS = $(call orfs,qsch_slice,$(REVB_ORFS_HOME),SYNTH_NETLIST_FILES=$(REVB_SYNTH) SDC_FILE=$(SLICE_SDC) SLICE_BUILD=$(SLICE_BUILD) FLOW_VARIANT=revb $(1),$(REVB_RESULTS),$(SLICE_SCRIPTS))
ECO_SCRIPTS := $(QSCH_ROOT)/scripts/eco_patch.py $(QSCH_ROOT)/flow/scripts/eco_apply.tcl $(QSCH_ROOT)/flow/scripts/extract_corner.tcl

# new cells and nets are named after the revision
ECO_PREFIX ?= eco_revb_

# The registers whose next state the revision changes are found by comparing
# the two synthesized netlists, and their cones are copied down to nets that the
# routed design already holds. Scan outputs are rewired by layout, so they are
# left out of the comparison of the routed design with its netlist.
ECO_INSERTED ?= scan_out*

# setup margin of the new logic's repair, in ps, over the estimate's error on the admission paths
ECO_SETUP_MARGIN ?= 50

# setup margin of the second repair, on the extracted wires, in ps
ECO_ROUTED_SETUP_MARGIN ?= 15

$(STAMPS)/revb_eco.stamp: $(REVB_START_RESULTS)/6_final.odb $(REVB_START_SYNTH) $(REVB_SYNTH) FORCE
	+@$(STAMP_CMD) $@ $(REVB_START_RESULTS)/6_final.odb $(REVB_START_RESULTS)/6_final.v $(REVB_START_SDC) \
	  $(REVB_START_SYNTH) $(REVB_SYNTH) $(ECO_SCRIPTS) $(EXTRACT_RC) --value prefix=$(ECO_PREFIX) \
	  --value 'inserted=$(ECO_INSERTED)' --value margin=$(ECO_SETUP_MARGIN) \
	  --value routed_margin=$(ECO_ROUTED_SETUP_MARGIN) --value rules=$(EXTRACT_RULES) --value extractor=$(EXTRACT_EXE)

$(REVB_RESULTS)/6_1_fill.odb: $(STAMPS)/revb_eco.stamp
	rm -rf $(REVB_RESULTS) $(REVB_LOGS) $(REVB_REPORTS)
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS)
	$(PYTHON) $(QSCH_ROOT)/scripts/eco_patch.py --routed $(REVB_START_RESULTS)/6_final.v --base $(REVB_START_SYNTH) \
	  --revised $(REVB_SYNTH) --top qsch_slice $(addprefix --lef ,$(SLICE_LEFS)) --prefix $(ECO_PREFIX) \
	  $(addprefix --liberty ,$(SLOW_LIBS)) $(foreach port,$(ECO_INSERTED),--inserted '$(port)') \
	  --patch $(REVB_RESULTS)/eco_patch.tcl > $(REVB_REPORTS)/eco_patch.txt; \
	  status=$$?; cat $(REVB_REPORTS)/eco_patch.txt; exit $$status
	$(call REVB_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=$(REVB_START_RESULTS)/6_final.odb ECO_SDC=$(REVB_START_SDC) ECO_PATCH=$(REVB_RESULTS)/eco_patch.tcl \
	  ECO_PREFIX=$(ECO_PREFIX) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN) ECO_RCX_RULES=$(EXTRACT_RULES) ECO_EXTRACT_EXE=$(EXTRACT_EXE) \
	  ECO_EXTRACT_SCRIPT=$(QSCH_ROOT)/flow/scripts/extract_corner.tcl ECO_EXTRACT_RC=$(EXTRACT_RC) ECO_EXTRACT_LEFS='$(SLICE_EXTRACT_LEFS)' \
	  ECO_REPORT=$(REVB_REPORTS)/eco.rpt ECO_OUT=$(REVB_RESULTS)/6_1_fill.odb)
	cp $(REVB_START_SDC) $(REVB_RESULTS)/6_1_fill.sdc
	test -s $@

# final report, extraction, netlist and GDS of the changed slice, by the stock flow's last steps
REVB_ROUTED := $(addprefix $(REVB_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)

$(REVB_ROUTED) &: $(REVB_RESULTS)/6_1_fill.odb
	$(call REVB_ORFS,do-6_report do-gds)
	test -s $(REVB_RESULTS)/6_final.gds

$(REVB_SLICE)/final.def: $(REVB_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(REVB_SLICE)/final.gds: $(REVB_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(REVB_SLICE)/final.v: $(REVB_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

revb-eco: revb-synth $(REVB_START_TARGET)
	$(REVB_MAKE) $(REVB_SLICE)/final.def $(REVB_SLICE)/final.gds $(REVB_SLICE)/final.v
	@cat $(REVB_REPORTS)/eco.rpt

# views of the changed slice, written as the base's are, one corner a session
REVB_ABSTRACT := $(REVB_SLICE)/abstract
REVB_PARASITICS := $(REVB_SLICE)/parasitics

$(REVB_PARASITICS)/qsch_slice_%.spef: $(REVB_RESULTS)/6_final.def $(STAMPS)/extract.stamp
	$(call extract_corner,$<,$*,$@,$(SLICE_EXTRACT_LEFS))

$(REVB_ABSTRACT)/views.sdc: $(SLICE_ABSTRACT)/views.sdc
	mkdir -p $(@D)
	cp $< $@

$(REVB_ABSTRACT)/qsch_slice.lef $(REVB_ABSTRACT)/qsch_slice_slow.lib &: $(REVB_RESULTS)/6_final.odb $(REVB_ABSTRACT)/views.sdc \
  $(REVB_PARASITICS)/qsch_slice_slow.spef $(REVB_BLOCK_SDC) $(QSCH_ROOT)/flow/scripts/view_period.tcl $(QSCH_ROOT)/scripts/view_period.py
	$(call REVB_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_LEF=1 ABSTRACT_OPEN_LAYERS=$(SLICE_SUPPLY_ONLY_LAYERS) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(REVB_PARASITICS)/qsch_slice_slow.spef ABSTRACT_SDC=$(REVB_ABSTRACT)/views.sdc ABSTRACT_DIR=$(REVB_ABSTRACT))
	test -s $(REVB_ABSTRACT)/qsch_slice.lef -a -s $(REVB_ABSTRACT)/qsch_slice_slow.lib
	$(call view_period,$(REVB_ABSTRACT)/qsch_slice_slow.lib,slow,$(REVB_RESULTS)/6_final.def,$(REVB_PARASITICS)/qsch_slice_slow.spef,$(REVB_ABSTRACT)/views.sdc $(REVB_BLOCK_SDC))

$(REVB_ABSTRACT)/qsch_slice_%.lib: $(REVB_RESULTS)/6_final.odb $(REVB_ABSTRACT)/views.sdc $(REVB_PARASITICS)/qsch_slice_%.spef \
  $(REVB_BLOCK_SDC) $(QSCH_ROOT)/flow/scripts/view_period.tcl $(QSCH_ROOT)/scripts/view_period.py
	$(call REVB_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_LEF=0 \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(REVB_PARASITICS)/qsch_slice_$*.spef ABSTRACT_SDC=$(REVB_ABSTRACT)/views.sdc ABSTRACT_DIR=$(REVB_ABSTRACT))
	test -s $@
	$(call view_period,$@,$*,$(REVB_RESULTS)/6_final.def,$(REVB_PARASITICS)/qsch_slice_$*.spef,$(REVB_ABSTRACT)/views.sdc $(REVB_BLOCK_SDC))

REVB_SLICE_VIEWS := $(REVB_ABSTRACT)/qsch_slice.lef $(foreach corner,slow typical fast,$(REVB_ABSTRACT)/qsch_slice_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(REVB_PARASITICS)/qsch_slice_$(corner).spef)

.SECONDARY: $(REVB_SLICE_VIEWS)

revb-slice: revb-eco
	$(REVB_MAKE) $(REVB_SLICE_VIEWS)

# the ECO netlist against the patched RTL
REVB_EQUIV_NETLIST ?= $(REVB_SLICE)/final.v

$(STAMPS)/equivalence_revb.stamp: $(REVB_EQUIV_NETLIST) $(REVB_SYNTH) FORCE
	+@$(STAMP_CMD) $@ $(call equivalence_inputs,$(REVB_EQUIV_NETLIST),$(REVB_SYNTH))

$(STAMPS)/equivalence_revb.proven: $(STAMPS)/equivalence_revb.stamp $(REVB_EQUIV_NETLIST) $(REVB_SYNTH)
	@rm -f $@
	$(call equivalence_job,qsch_slice,build/revb/equivalence,$(REVB_EQUIV_NETLIST),$(dir $(REVB_SYNTH)),$(REVB_SLICE_RTL),clk_core,rst_n: 0,)
	@tail -3 build/revb/equivalence/run.log > $@

revb-equivalence: revb-eco
	$(REVB_MAKE) $(STAMPS)/equivalence_revb.proven
	@echo "equivalence of $(REVB_EQUIV_NETLIST) to the patched RTL:"; cat $(STAMPS)/equivalence_revb.proven

# checks of revision B
# The scan shift runs on the changed slice's own netlist and stitching report,
# the four-state reset check on the patched RTL, and the clock check compares
# the changed slice with the base's routed slice.
REVB_CHECKS := $(REVB_BUILD)/checks
REVB_TOP_RTL = $(call design_files,$(REVB_TREE)/designs/qsch_top.json)
REVB_XCHECK_SOURCES = $(addprefix $(REVB_TREE)/,$(REVB_TOP_RTL)) $(wildcard $(REVB_TREE)/rtl/macros/*.sv) \
  $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(REVB_TREE)/tb/qsch_tb_pkg.sv $(REVB_TREE)/tb/xcheck_tb.sv

.PHONY: revb-scan-check revb-scan-check-top revb-xcheck revb-clock-check revb-flat-timing

revb-scan-check: revb-eco
	$(REVB_MAKE) scan-check-slice CHECKS_BUILD=$(REVB_CHECKS) CHECK_SLICE_ODB=$(REVB_RESULTS)/6_final.odb \
	  SLICE_REPORTS=$(REVB_REPORTS)

revb-xcheck: revb-tree
	$(REVB_MAKE) $(REVB_CHECKS)/xcheck.passed

$(REVB_CHECKS)/xcheck.passed: $(REVB_TREE)/applied
	$(call check_simulator)
	rm -rf $(REVB_CHECKS)/xcheck $@
	mkdir -p $(REVB_CHECKS)/xcheck
	printf '%s\n' $(REVB_XCHECK_SOURCES) > $(REVB_CHECKS)/xcheck/files.f
	cd $(REVB_CHECKS)/xcheck && $(call SIM_RUN,files.f,xcheck_tb) > sim.log 2>&1; \
	  status=$$?; grep -E "ERROR|rose|xcheck" sim.log; exit $$status
	touch $@

revb-clock-check: revb-eco
	$(PYTHON) $(QSCH_ROOT)/scripts/check_eco_clock.py --start $(REVB_START_SLICE)/final.def --final $(REVB_SLICE)/final.def

# the top's chains through four changed slices
revb-scan-check-top: revb-eco $(REVB_TOP_START_TARGET)
	$(REVB_MAKE) scan-check-top CHECKS_BUILD=$(REVB_CHECKS) CHECK_SLICE_ODB=$(REVB_RESULTS)/6_final.odb \
	  CHECK_TOP_ODB=$(REVB_TOP_START_RESULTS)/6_final.odb

# flat timing of A1's top with four changed slices
# The base's session runs on the changed slice's netlist, wires and exceptions.
REVB_FLAT_TIMING := $(REVB_BUILD)/flat_timing

revb-flat-timing: revb-slice $(REVB_TOP_ABSTRACT_TARGET)
	$(REVB_MAKE) -o $(SLICE_INPUTS) -o $(TOP_INPUTS) FLAT_SLICE_NETLIST=$(REVB_RESULTS)/6_final.v \
	  FLAT_SLICE_PARASITICS=$(REVB_PARASITICS) FLAT_BLOCK_SDC=$(REVB_BLOCK_SDC) \
	  FLAT_TOP_NETLIST=$(REVB_TOP_START_RESULTS)/6_final.v FLAT_TOP_PARASITICS=$(REVB_TOP_START_PARASITICS) FLAT_TIMING_BUILD=$(REVB_FLAT_TIMING) \
	  FLAT_TIMING_REPORT=$(REVB_BUILD)/flat_timing.rpt $(REVB_FLAT_TIMING)/flat_timing.passed

revb-checks: revb-scan-check revb-scan-check-top revb-xcheck revb-clock-check revb-flat-timing

# the top with revision-B slices
# A1's top layout stays as it is, and only its GDS is merged again, with the
# changed slice's GDS in place of A1's.
REVB_TOP := $(REVB_BUILD)/qsch_top
REVB_TOP_RESULTS := $(REVB_ORFS_HOME)/results/asap7/qsch_top/revb
REVB_TOP_ORFS = $(call orfs,qsch_top,$(REVB_ORFS_HOME),SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  SLICE_BUILD=$(SLICE_BUILD) SLICE_ABSTRACT=$(SLICE_ABSTRACT) TOP_BUILD=$(TOP_BUILD) FLOW_VARIANT=revb \
  ADDITIONAL_GDS=$(REVB_SLICE)/final.gds $(1),$(REVB_TOP_RESULTS),$(TOP_SCRIPTS))

$(REVB_TOP_RESULTS)/6_final.gds: $(REVB_TOP_START_RESULTS)/6_final.def $(REVB_SLICE)/final.gds
	rm -rf $(REVB_TOP_RESULTS)
	mkdir -p $(REVB_TOP_RESULTS) $(REVB_ORFS_HOME)/logs/asap7/qsch_top/revb
	cp $(REVB_TOP_START_RESULTS)/6_final.def $(REVB_TOP_RESULTS)/6_final.def
	$(call REVB_TOP_ORFS,do-gds)
	test -s $@

$(REVB_TOP)/final.gds: $(REVB_TOP_RESULTS)/6_final.gds
	$(copy_file)

revb-top: revb-slice $(REVB_TOP_START_TARGET)
	$(REVB_MAKE) $(REVB_TOP)/final.gds

# timing views of the top with revision-B slices, one corner a session
# The top's layout is A1's, so its database and wires are taken as they stand,
# and only the slices' views change.
REVB_TOP_ABSTRACT := $(REVB_TOP)/abstract
REVB_TOP_VIEWS_RESULTS := $(REVB_ORFS_HOME)/results/asap7/qsch_top/revb_views
REVB_TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeram7_256x32.lib \
  $(REVB_ABSTRACT)/qsch_slice_typical.lib

$(REVB_TOP_VIEWS_RESULTS)/6_final.odb: $(REVB_TOP_START_RESULTS)/6_final.odb
	mkdir -p $(@D) $(REVB_ORFS_HOME)/logs/asap7/qsch_top/revb_views
	cp $< $@

$(REVB_TOP_ABSTRACT)/views.sdc: $(REVB_TOP_START_ABSTRACT)/views.sdc
	$(copy_file)

$(REVB_TOP_ABSTRACT)/qsch_top_%.lib: $(REVB_TOP_VIEWS_RESULTS)/6_final.odb $(REVB_TOP_ABSTRACT)/views.sdc $(REVB_ABSTRACT)/qsch_slice_%.lib \
  $(REVB_TOP_START_PARASITICS)/qsch_top_%.spef
	rm -f $@
	$(call orfs,qsch_top,$(REVB_ORFS_HOME),SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) SLICE_BUILD=$(SLICE_BUILD) \
	  SLICE_ABSTRACT=$(REVB_ABSTRACT) TOP_BUILD=$(TOP_BUILD) FLOW_VARIANT=revb_views \
	  run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_LEF=0 ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(REVB_TOP_START_PARASITICS)/qsch_top_$*.spef \
	  ABSTRACT_SDC=$(REVB_TOP_ABSTRACT)/views.sdc ABSTRACT_DIR=$(REVB_TOP_ABSTRACT) TYPICAL_LIB_FILES='$(REVB_TOP_TYPICAL_LIBS)',$(REVB_TOP_VIEWS_RESULTS),$(TOP_SCRIPTS))
	test -s $@

# hand-off views of revision B, beside the base's
REVB_HANDOFF ?= $(QSCH_ROOT)/build/handoff/revb
REVB_HANDOFF_FILES := $(foreach level,qsch_slice qsch_top,$(addprefix $(REVB_HANDOFF)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))))

$(REVB_HANDOFF)/qsch_slice/qsch_slice.gds: $(REVB_SLICE)/final.gds
	$(copy_file)

$(REVB_HANDOFF)/qsch_slice/qsch_slice.lef: $(REVB_ABSTRACT)/qsch_slice.lef
	$(copy_file)

$(REVB_HANDOFF)/qsch_slice/qsch_slice.v: $(REVB_RESULTS)/6_final.v
	$(copy_file)

$(REVB_HANDOFF)/qsch_slice/qsch_slice_%.lib: $(REVB_ABSTRACT)/qsch_slice_%.lib
	$(copy_file)

$(REVB_HANDOFF)/qsch_slice/qsch_slice_%.spef: $(REVB_PARASITICS)/qsch_slice_%.spef
	$(copy_file)

$(REVB_HANDOFF)/qsch_top/qsch_top.gds: $(REVB_TOP)/final.gds
	$(copy_file)

$(REVB_HANDOFF)/qsch_top/qsch_top.lef: $(REVB_TOP_START_ABSTRACT)/qsch_top.lef
	$(copy_file)

$(REVB_HANDOFF)/qsch_top/qsch_top.v: $(REVB_TOP_START_RESULTS)/6_final.v
	$(copy_file)

$(REVB_HANDOFF)/qsch_top/qsch_top_%.lib: $(REVB_TOP_ABSTRACT)/qsch_top_%.lib
	$(copy_file)

$(REVB_HANDOFF)/qsch_top/qsch_top_%.spef: $(REVB_TOP_START_PARASITICS)/qsch_top_%.spef
	$(copy_file)

# constraints of each mode and corner, written as the base's are, with the
# mean clock arrival of the changed slice and of the top's layout
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(REVB_HANDOFF)/qsch_slice/qsch_slice_$(mode)_$(corner).sdc,$(REVB_TREE)/constraints/qsch_slice_$(mode).sdc,\
    $(corner),$(REVB_RESULTS)/6_final.def,$(SLICE_EXTRACT_LEFS),$(HANDOFF_LIBS_$(corner)),\
    $(REVB_PARASITICS)/qsch_slice_$(corner).spef,$(REVB_TREE)/applied))\
  $(eval $(call handoff_sdc_rule,$(REVB_HANDOFF)/qsch_top/qsch_top_$(mode)_$(corner).sdc,$(REVB_TREE)/constraints/qsch_top_$(mode).sdc,\
    $(corner),$(REVB_TOP_START_RESULTS)/6_final.def,$(filter-out $(SLICE_ABSTRACT)/%,$(TOP_EXTRACT_LEFS)) $(REVB_ABSTRACT)/qsch_slice.lef,\
    $(HANDOFF_LIBS_$(corner)) $(REVB_ABSTRACT)/qsch_slice_$(corner).lib,$(REVB_TOP_START_PARASITICS)/qsch_top_$(corner).spef,$(REVB_TREE)/applied))))

$(REVB_HANDOFF)/SHA256SUMS: $(REVB_HANDOFF_FILES)
	cd $(REVB_HANDOFF) && sha256sum $(patsubst $(REVB_HANDOFF)/%,%,$(REVB_HANDOFF_FILES)) > $@

# The base's and A1's layouts are taken as they stand, as the base's hand-off does.
revb-handoff: revb-top
	$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory -o $(SLICE_INPUTS) -o $(TOP_INPUTS) $(REVB_HANDOFF)/SHA256SUMS
	@cd $(REVB_HANDOFF) && ls -l $(patsubst $(REVB_HANDOFF)/%,%,$(REVB_HANDOFF_FILES))

handoff: revb-handoff
