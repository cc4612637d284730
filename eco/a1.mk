QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# revision A1
# A metal-only revision of the base (A0), whose layers below the metal are
# taken as taped out. Its RTL and bench are the base's with eco/a1-*.patch
# applied to a copy, and its slice is the base's routed slice with spare cells
# joined by the metal and via layers alone.
A1_BUILD ?= $(QSCH_ROOT)/build/a1
A1_TREE := $(A1_BUILD)/tree
A1_PATCHES := $(sort $(wildcard $(QSCH_ROOT)/eco/a1-*.patch))
REVISION_FOLDERS := rtl tb model designs constraints flow scripts tests doc checks

# $(1) tree, $(2) patches, $(3) build folder of the revision
define revision_tree
	rm -rf $(1) $(3)/designs
	mkdir -p $(1)
	cp -r $(addprefix $(QSCH_ROOT)/,$(REVISION_FOLDERS)) $(1)
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for level in qsch_slice qsch_top; do \
	  $(PYTHON) $(QSCH_ROOT)/scripts/revision_design.py --design $(1)/designs/$$level.json \
	    --prefix $(patsubst $(QSCH_ROOT)/%,%,$(1)) --out $(3)/designs/$$level.json || exit 1; \
	done
	touch $(1)/applied
endef

$(STAMPS)/a1_tree.stamp: FORCE
	+@$(STAMP_CMD) $@ $(addprefix $(QSCH_ROOT)/,$(REVISION_FOLDERS)) $(A1_PATCHES)

$(A1_TREE)/applied: $(STAMPS)/a1_tree.stamp
	$(call revision_tree,$(A1_TREE),$(A1_PATCHES),$(A1_BUILD))

A1_SLICE_RTL = $(call design_files,$(A1_TREE)/designs/qsch_slice.json)
A1_SYNTH ?= $(A1_BUILD)/synth/qsch_slice.v
A1_SYNTH_SDC = $(A1_TREE)/constraints/qsch_slice_func.sdc
A1_MAKE = $(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory

.PHONY: a1-tree a1-synth a1-eco a1-slice a1-equivalence a1-checks

a1-tree: $(A1_TREE)/applied

# the patched RTL, synthesized as the base was, as the reference of equivalence
A1_LIKE := $(dir $(SLICE_SYNTH))choices.txt

$(STAMPS)/a1_synth.stamp: $(A1_LIKE) FORCE
	+@$(STAMP_CMD) $@ tools/synth.tcl $(A1_SYNTH_SDC) $(addprefix $(A1_TREE)/,$(A1_SLICE_RTL)) $(A1_LIKE)

$(A1_SYNTH): $(STAMPS)/a1_synth.stamp
	$(if $(A1_SLICE_RTL),,$(error no sources in $(A1_TREE)/designs/qsch_slice.json: make a1-tree writes them))
	$(call synth_run,qsch_slice,block,$@,$(A1_SYNTH_SDC),$(A1_SLICE_RTL),$(A1_TREE),$(A1_LIKE))

a1-synth: a1-tree
	$(A1_MAKE) $(A1_SYNTH)

# the metal-only fix on the routed slice
# The base's routed database is the start. The fix's spare cells are found by
# query, nearest first, their inputs leave the tie nets for the nets that the
# fix names, and every touched net is routed again. No cell is added, removed,
# moved or resized.
A1_ORFS_HOME := $(A1_BUILD)/orfs
A1_SLICE := $(A1_BUILD)/qsch_slice
A1_RESULTS := $(A1_ORFS_HOME)/results/asap7/qsch_slice/a1
A1_LOGS := $(A1_ORFS_HOME)/logs/asap7/qsch_slice/a1
A1_REPORTS := $(A1_ORFS_HOME)/reports/asap7/qsch_slice/a1
A1_FIX := $(QSCH_ROOT)/eco/a1-spares.txt
A1_SLICE_SDC := $(QSCH_ROOT)/constraints/qsch_slice_a1.sdc
A1_ORFS = $(call orfs,qsch_slice,$(A1_ORFS_HOME),SYNTH_NETLIST_FILES=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) SLICE_BUILD=$(SLICE_BUILD) FLOW_VARIANT=a1 $(1),$(A1_RESULTS),$(SLICE_SCRIPTS))

# new nets are named after the revision
A1_PREFIX ?= eco_a1_

$(STAMPS)/a1_eco.stamp: $(SLICE_RESULTS)/6_final.odb FORCE
	+@$(STAMP_CMD) $@ $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc $(A1_FIX) $(A1_SLICE_SDC) \
	  $(QSCH_ROOT)/flow/scripts/eco_spares.tcl --value prefix=$(A1_PREFIX)

$(A1_RESULTS)/6_1_fill.odb: $(STAMPS)/a1_eco.stamp
	rm -rf $(A1_RESULTS) $(A1_LOGS) $(A1_REPORTS)
	mkdir -p $(A1_RESULTS) $(A1_REPORTS)
	$(call A1_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_SDC='$(SLICE_RESULTS)/6_final.sdc $(A1_SLICE_SDC)' ECO_FIX=$(A1_FIX) \
	  ECO_PREFIX=$(A1_PREFIX) ECO_REPORT=$(A1_REPORTS)/eco.rpt ECO_OUT=$(A1_RESULTS)/6_1_fill.odb)
	cat $(SLICE_RESULTS)/6_final.sdc $(A1_SLICE_SDC) > $(A1_RESULTS)/6_1_fill.sdc
	test -s $@

A1_ROUTED := $(addprefix $(A1_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)

$(A1_ROUTED) &: $(A1_RESULTS)/6_1_fill.odb
	$(call A1_ORFS,do-6_report do-gds)
	test -s $(A1_RESULTS)/6_final.gds

$(A1_SLICE)/final.def: $(A1_RESULTS)/6_final.def
	$(copy_file)

$(A1_SLICE)/final.gds: $(A1_RESULTS)/6_final.gds
	$(copy_file)

$(A1_SLICE)/final.v: $(A1_RESULTS)/6_final.v
	$(copy_file)

a1-eco: a1-synth
	$(A1_MAKE) $(A1_SLICE)/final.def $(A1_SLICE)/final.gds $(A1_SLICE)/final.v
	@cat $(A1_REPORTS)/eco.rpt

# views of the changed slice, written as the base's are, one corner a session
A1_ABSTRACT := $(A1_SLICE)/abstract
A1_PARASITICS := $(A1_SLICE)/parasitics

$(A1_PARASITICS)/qsch_slice_%.spef: $(A1_RESULTS)/6_final.def $(STAMPS)/extract.stamp
	$(call extract_corner,$<,$*,$@,$(SLICE_EXTRACT_LEFS))

$(A1_ABSTRACT)/views.sdc: $(SLICE_ABSTRACT)/views.sdc
	$(copy_file)

$(A1_ABSTRACT)/qsch_slice.lef $(A1_ABSTRACT)/qsch_slice_slow.lib &: $(A1_RESULTS)/6_final.odb $(A1_ABSTRACT)/views.sdc \
  $(A1_PARASITICS)/qsch_slice_slow.spef $(A1_SLICE_SDC) $(QSCH_ROOT)/flow/scripts/view_period.tcl $(QSCH_ROOT)/scripts/view_period.py
	$(call A1_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_LEF=1 ABSTRACT_OPEN_LAYERS=$(SLICE_SUPPLY_ONLY_LAYERS) \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(A1_PARASITICS)/qsch_slice_slow.spef ABSTRACT_SDC=$(A1_ABSTRACT)/views.sdc ABSTRACT_DIR=$(A1_ABSTRACT))
	test -s $(A1_ABSTRACT)/qsch_slice.lef -a -s $(A1_ABSTRACT)/qsch_slice_slow.lib
	$(call view_period,$(A1_ABSTRACT)/qsch_slice_slow.lib,slow,$(A1_RESULTS)/6_final.def,$(A1_PARASITICS)/qsch_slice_slow.spef,$(A1_ABSTRACT)/views.sdc $(A1_SLICE_SDC))

$(A1_ABSTRACT)/qsch_slice_%.lib: $(A1_RESULTS)/6_final.odb $(A1_ABSTRACT)/views.sdc $(A1_PARASITICS)/qsch_slice_%.spef \
  $(A1_SLICE_SDC) $(QSCH_ROOT)/flow/scripts/view_period.tcl $(QSCH_ROOT)/scripts/view_period.py
	$(call A1_ORFS,run RUN_SCRIPT=$(QSCH_ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* ABSTRACT_CORNER=$* ABSTRACT_LEF=0 \
	  ABSTRACT_STAGE=6_final ABSTRACT_SPEF=$(A1_PARASITICS)/qsch_slice_$*.spef ABSTRACT_SDC=$(A1_ABSTRACT)/views.sdc ABSTRACT_DIR=$(A1_ABSTRACT))
	test -s $@
	$(call view_period,$@,$*,$(A1_RESULTS)/6_final.def,$(A1_PARASITICS)/qsch_slice_$*.spef,$(A1_ABSTRACT)/views.sdc $(A1_SLICE_SDC))

# The view writer leaves out the fix's exception, whose form needs -through,
# and so writes the minimum period of the false paths. Each view's minimum
# period is timed again by OpenSTA with the block's exceptions and written in.
VIEW_TYPICAL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(addprefix $(ASAP7_NLDM)/,fakeram_256x64.lib fakeram7_256x32.lib)
view_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(VIEW_TYPICAL_LIBS)))

# $(1) view, $(2) corner, $(3) routed DEF, $(4) extracted wires, $(5) the block's SDC files
define view_period
	VIEW_LEFS="$(SLICE_EXTRACT_LEFS)" VIEW_LIBS="$(call view_libs,$(2))" VIEW_DEF=$(3) VIEW_SDC="$(5)" VIEW_SPEF=$(4) \
	  VIEW_OUT=$(1).period openroad -no_splash -no_init -exit $(QSCH_ROOT)/flow/scripts/view_period.tcl > $(1).period.log 2>&1 \
	  || (tail -5 $(1).period.log; false)
	$(PYTHON) $(QSCH_ROOT)/scripts/view_period.py --lib $(1) --slack $(1).period --period 1111
endef

A1_SLICE_VIEWS := $(A1_ABSTRACT)/qsch_slice.lef $(foreach corner,slow typical fast,$(A1_ABSTRACT)/qsch_slice_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(A1_PARASITICS)/qsch_slice_$(corner).spef)

.SECONDARY: $(A1_SLICE_VIEWS)

a1-slice: a1-eco
	$(A1_MAKE) $(A1_SLICE_VIEWS)

# the fixed netlist against the patched RTL
A1_EQUIV_NETLIST ?= $(A1_SLICE)/final.v

$(STAMPS)/equivalence_a1.stamp: $(A1_EQUIV_NETLIST) $(A1_SYNTH) FORCE
	+@$(STAMP_CMD) $@ $(call equivalence_inputs,$(A1_EQUIV_NETLIST),$(A1_SYNTH))

$(STAMPS)/equivalence_a1.proven: $(STAMPS)/equivalence_a1.stamp $(A1_EQUIV_NETLIST) $(A1_SYNTH)
	@rm -f $@
	$(call equivalence_job,qsch_slice,build/a1/equivalence,$(A1_EQUIV_NETLIST),$(dir $(A1_SYNTH)),$(A1_SLICE_RTL),clk_core,rst_n: 0,)
	@tail -3 build/a1/equivalence/run.log > $@

a1-equivalence: a1-eco
	$(A1_MAKE) $(STAMPS)/equivalence_a1.proven
	@echo "equivalence of $(A1_EQUIV_NETLIST) to the patched RTL:"; cat $(STAMPS)/equivalence_a1.proven

# setup and hold through the fix's pins, before and after
A1_FIX_PINS = $(shell grep -v '^\#' $(A1_FIX) | tr ' ' '\n' | grep / | awk '!seen[$$0]++')
A1_FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
  $(addprefix $(ASAP7_NLDM)/,fakeram_256x64.lib fakeram7_256x32.lib)

# $(1) netlist, $(2) constraints, $(3) parasitics, $(4) libraries, $(5) max or min, $(6) report
define fix_paths
	PATHS_LIBS="$(4)" PATHS_NETLIST=$(1) PATHS_TOP=qsch_slice PATHS_SDC="$(2)" PATHS_SPEF=$(3) PATHS_SIDE=$(5) \
	  PATHS_PINS="$(A1_FIX_PINS)" PATHS_REPORT=$(6) sta -no_splash -exit $(QSCH_ROOT)/flow/scripts/eco_paths.tcl > $(6).log 2>&1 \
	  || (tail -5 $(6).log; false)
	test -s $(6)
endef

$(A1_SLICE)/fix_paths.rpt: $(A1_RESULTS)/6_final.v $(A1_PARASITICS)/qsch_slice_slow.spef $(A1_PARASITICS)/qsch_slice_fast.spef \
  $(SLICE_PARASITICS)/qsch_slice_slow.spef $(SLICE_PARASITICS)/qsch_slice_fast.spef $(A1_FIX) $(QSCH_ROOT)/flow/scripts/eco_paths.tcl
	mkdir -p $(A1_SLICE)/fix_paths
	$(call fix_paths,$(SLICE_RESULTS)/6_final.v,$(SLICE_RESULTS)/6_final.sdc,$(SLICE_PARASITICS)/qsch_slice_slow.spef,$(SLOW_LIBS),max,$(A1_SLICE)/fix_paths/a0_setup.rpt)
	$(call fix_paths,$(SLICE_RESULTS)/6_final.v,$(SLICE_RESULTS)/6_final.sdc,$(SLICE_PARASITICS)/qsch_slice_fast.spef,$(A1_FAST_LIBS),min,$(A1_SLICE)/fix_paths/a0_hold.rpt)
	$(call fix_paths,$(A1_RESULTS)/6_final.v,$(A1_RESULTS)/6_1_fill.sdc,$(A1_PARASITICS)/qsch_slice_slow.spef,$(SLOW_LIBS),max,$(A1_SLICE)/fix_paths/a1_setup.rpt)
	$(call fix_paths,$(A1_RESULTS)/6_final.v,$(A1_RESULTS)/6_1_fill.sdc,$(A1_PARASITICS)/qsch_slice_fast.spef,$(A1_FAST_LIBS),min,$(A1_SLICE)/fix_paths/a1_hold.rpt)
	$(PYTHON) $(QSCH_ROOT)/scripts/fix_paths.py $(addprefix $(A1_SLICE)/fix_paths/,a0_setup.rpt a1_setup.rpt a0_hold.rpt a1_hold.rpt) > $@
	cat $@

.PHONY: a1-paths
a1-paths: a1-eco
	$(A1_MAKE) $(A1_SLICE)/fix_paths.rpt

# A1's top: the base's routed top with its pins drawn to the edges, merged
# with A1's slice, and its views
A1_SLICE_GDS := $(A1_SLICE)/final.gds
A1_SLICE_ABSTRACT := $(A1_ABSTRACT)
include $(QSCH_ROOT)/eco/a1_top.mk

.PHONY: a1-top a1-handoff
a1-top: a1-slice
	$(A1_MAKE) a1-top-pins a1-top-gds a1-top-abstract

# hand-off views of A1, beside the base's
A1_HANDOFF ?= $(QSCH_ROOT)/build/handoff/a1
A1_HANDOFF_FILES := $(foreach level,qsch_slice qsch_top,$(addprefix $(A1_HANDOFF)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,func shift,_$(mode).sdc)))

$(A1_HANDOFF)/qsch_slice/qsch_slice.gds: $(A1_SLICE)/final.gds
	$(copy_file)

$(A1_HANDOFF)/qsch_slice/qsch_slice.lef: $(A1_ABSTRACT)/qsch_slice.lef
	$(copy_file)

$(A1_HANDOFF)/qsch_slice/qsch_slice.v: $(A1_RESULTS)/6_final.v
	$(copy_file)

$(A1_HANDOFF)/qsch_slice/qsch_slice_%.lib: $(A1_ABSTRACT)/qsch_slice_%.lib
	$(copy_file)

$(A1_HANDOFF)/qsch_slice/qsch_slice_%.spef: $(A1_PARASITICS)/qsch_slice_%.spef
	$(copy_file)

# the slice's functional constraints carry the fix's exception
$(A1_HANDOFF)/qsch_slice/qsch_slice_func.sdc: $(A1_TREE)/constraints/qsch_slice_func.sdc $(A1_SLICE_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(A1_HANDOFF)/qsch_slice/qsch_slice_shift.sdc: $(A1_TREE)/constraints/qsch_slice_shift.sdc
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top.gds: $(A1_TOP)/final.gds
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top.lef: $(A1_TOP_ABSTRACT)/qsch_top.lef
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top.v: $(A1_TOP_RESULTS)/6_final.v
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top_%.lib: $(A1_TOP_ABSTRACT)/qsch_top_%.lib
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top_%.spef: $(A1_TOP_PARASITICS)/qsch_top_%.spef
	$(copy_file)

$(A1_HANDOFF)/qsch_top/qsch_top_%.sdc: $(A1_TREE)/constraints/qsch_top_%.sdc
	$(copy_file)

$(A1_HANDOFF)/SHA256SUMS: $(A1_HANDOFF_FILES)
	cd $(A1_HANDOFF) && sha256sum $(patsubst $(A1_HANDOFF)/%,%,$(A1_HANDOFF_FILES)) > $@

# The base's layouts are taken as they stand, as the base's hand-off does.
a1-handoff: a1-top
	$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory -o $(SLICE_INPUTS) -o $(TOP_INPUTS) $(A1_HANDOFF)/SHA256SUMS
	@cd $(A1_HANDOFF) && ls -l $(patsubst $(A1_HANDOFF)/%,%,$(A1_HANDOFF_FILES))

handoff: a1-handoff

# checks of revision A1
# The scan chains and clock tree are the base's, so the scan shift runs on A1's
# netlist against the base's stitching report, and the clock check compares the
# two routed slices. The four-state reset check runs on the patched RTL, and
# flat timing reads the fix's exceptions under each slice.
A1_CHECKS := $(A1_BUILD)/checks
A1_TOP_RTL = $(call design_files,$(A1_TREE)/designs/qsch_top.json)
A1_XCHECK_SOURCES = $(addprefix $(A1_TREE)/,$(A1_TOP_RTL)) $(wildcard $(A1_TREE)/rtl/macros/*.sv) \
  $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(A1_TREE)/tb/qsch_tb_pkg.sv $(A1_TREE)/tb/xcheck_tb.sv

.PHONY: a1-scan-check a1-scan-check-top a1-xcheck a1-clock-check a1-flat-timing

a1-scan-check: a1-eco
	$(A1_MAKE) scan-check-slice CHECKS_BUILD=$(A1_CHECKS) CHECK_SLICE_ODB=$(A1_RESULTS)/6_final.odb

a1-scan-check-top: a1-eco
	$(A1_MAKE) scan-check-top CHECKS_BUILD=$(A1_CHECKS) CHECK_SLICE_ODB=$(A1_RESULTS)/6_final.odb CHECK_TOP_ODB=$(A1_TOP_RESULTS)/6_final.odb

a1-xcheck: a1-tree
	$(A1_MAKE) $(A1_CHECKS)/xcheck.passed

$(A1_CHECKS)/xcheck.passed: $(A1_TREE)/applied
	$(call check_simulator)
	rm -rf $(A1_CHECKS)/xcheck $@
	mkdir -p $(A1_CHECKS)/xcheck
	printf '%s\n' $(A1_XCHECK_SOURCES) > $(A1_CHECKS)/xcheck/files.f
	cd $(A1_CHECKS)/xcheck && $(call SIM_RUN,files.f,xcheck_tb) > sim.log 2>&1; \
	  status=$$?; grep -E "ERROR|rose|xcheck" sim.log; exit $$status
	touch $@

a1-clock-check: a1-eco
	$(PYTHON) $(QSCH_ROOT)/scripts/check_eco_clock.py --start $(SLICE_BUILD)/final.def --final $(A1_SLICE)/final.def --flops 0

A1_FLAT_TIMING := $(A1_BUILD)/flat_timing

a1-flat-timing: a1-slice a1-top-abstract
	$(A1_MAKE) -o $(SLICE_INPUTS) -o $(TOP_INPUTS) FLAT_SLICE_NETLIST=$(A1_RESULTS)/6_final.v \
	  FLAT_SLICE_PARASITICS=$(A1_PARASITICS) FLAT_BLOCK_SDC=$(A1_SLICE_SDC) \
	  FLAT_TOP_NETLIST=$(A1_TOP_RESULTS)/6_final.v FLAT_TOP_PARASITICS=$(A1_TOP_PARASITICS) \
	  FLAT_TIMING_BUILD=$(A1_FLAT_TIMING) FLAT_TIMING_REPORT=$(A1_BUILD)/flat_timing.rpt $(A1_FLAT_TIMING)/flat_timing.passed

# the masks that A1 changes, layer by layer against the base's GDS; a change
# below the first metal fails
.PHONY: a1-layers
a1-layers: a1-top
	$(A1_MAKE) gds-layers GDS_FROM=$(SLICE_BUILD)/final.gds GDS_TO=$(A1_SLICE)/final.gds GDS_REPORT=$(A1_BUILD)/layers_slice.rpt
	$(A1_MAKE) gds-layers GDS_FROM=$(TOP_BUILD)/final.gds GDS_TO=$(A1_TOP)/final.gds GDS_REPORT=$(A1_BUILD)/layers_top.rpt

a1-checks: a1-scan-check a1-scan-check-top a1-xcheck a1-clock-check a1-flat-timing a1-phase-proof a1-top-check a1-paths a1-layers

# picture of A1's routed slice, with the islands whose spares the fix takes
A1_USED_ISLANDS ?= 18 19 41 42 43 44 48

$(A1_SLICE)/qsch_slice_a1_routed.png: $(A1_SLICE)/final.gds $(A1_SLICE)/final.def $(QSCH_ROOT)/flow/layout_picture.py
	$(LAYOUT_PYTHON) $(QSCH_ROOT)/flow/layout_picture.py --gds $< --def $(A1_SLICE)/final.def \
	  $(foreach lef,$(SLICE_LEFS),--lef $(lef)) --supply-layer M6 \
	  --logic "metering pipeline" --north "ports, group picker, work vector" \
	  --mark '^spare_($(subst $(space),|,$(strip $(A1_USED_ISLANDS))))_' --out $@

.PHONY: a1-picture
a1-picture: a1-eco
	$(A1_MAKE) $(A1_SLICE)/qsch_slice_a1_routed.png
