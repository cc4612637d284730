CHECKS_BUILD ?= $(QSCH_ROOT)/build/checks
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard $(QSCH_ROOT)/rtl/macros/*.sv)

# the layout that the checks read, final or placed, by level
CHECK_SLICE_STAGE ?= final
CHECK_TOP_STAGE ?= final
check_odb = $(if $(filter placed,$(2)),$(1)/3_place.odb,$(1)/6_final.odb)
CHECK_SLICE_ODB = $(call check_odb,$(SLICE_RESULTS),$(CHECK_SLICE_STAGE))
CHECK_TOP_ODB = $(call check_odb,$(TOP_RESULTS),$(CHECK_TOP_STAGE))
CHECK_SLICE_DEF = $(SLICE_BUILD)/$(CHECK_SLICE_STAGE).def
CHECK_TOP_DEF = $(TOP_BUILD)/$(CHECK_TOP_STAGE).def
CHECK_SLICE_NETLIST = $(CHECKS_BUILD)/qsch_slice_$(CHECK_SLICE_STAGE).v
CHECK_TOP_NETLIST = $(CHECKS_BUILD)/qsch_top_$(CHECK_TOP_STAGE).v

.PHONY: checks scan-check scan-check-slice scan-check-top xcheck targets-check
checks: scan-check xcheck targets-check

define check_simulator
$(if $(SIM_RUN),,$(error SIM_RUN is not set: the simulator's commands come from tools/tools.mk))
endef

# netlists of the stitched layout
$(CHECK_SLICE_NETLIST): $(CHECK_SLICE_ODB)
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/write_netlist.tcl

$(CHECK_TOP_NETLIST): $(CHECK_TOP_ODB)
	mkdir -p $(@D)
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(QSCH_ROOT)/flow/scripts/write_netlist.tcl

# scan shift through every chain
# $(1) level, $(2) netlists, the level's first, $(3) chain lengths written by the stitching
define scan_shift
	$(call check_simulator)
	rm -rf $(CHECKS_BUILD)/scan_$(1)
	$(PYTHON) $(QSCH_ROOT)/scripts/scan_shift.py prepare --top $(1) $(addprefix --netlist ,$(2)) --stitch-report $(3) \
	  --kit-models $(ASAP7_CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) \
	  --bench $(QSCH_ROOT)/tests/scan/scan_tb.sv --work $(CHECKS_BUILD)/scan_$(1)
	$(call SIM_GATE_RUN,$(CHECKS_BUILD)/scan_$(1)/files.f,scan_tb) > $(CHECKS_BUILD)/scan_$(1)/sim.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/scan_$(1)/sim.log; false)
	$(PYTHON) $(QSCH_ROOT)/scripts/scan_shift.py judge --work $(CHECKS_BUILD)/scan_$(1) > $(CHECKS_BUILD)/scan_$(1).rpt; \
	  status=$$?; cat $(CHECKS_BUILD)/scan_$(1).rpt; exit $$status
endef

scan-check: scan-check-slice scan-check-top

scan-check-slice: $(CHECK_SLICE_NETLIST) $(SLICE_REPORTS)/scan_chains.rpt
	$(call scan_shift,qsch_slice,$(CHECK_SLICE_NETLIST),$(SLICE_REPORTS)/scan_chains.rpt)

scan-check-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(TOP_REPORTS)/scan_chains.rpt
	$(call scan_shift,qsch_top,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST),$(TOP_REPORTS)/scan_chains.rpt)

# four-state simulation of the top's RTL from an unknown start
# The clock gate wrapper instantiates a kit cell, so its model joins the sources.
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_SOURCES = $(addprefix $(QSCH_ROOT)/,$(TOP_RTL)) $(MACRO_MODELS) \
  $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(QSCH_ROOT)/tb/qsch_tb_pkg.sv $(QSCH_ROOT)/tb/xcheck_tb.sv

xcheck: $(XCHECK_SOURCES)
	$(call check_simulator)
	rm -rf $(XCHECK_BUILD)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_BUILD)/files.f
	cd $(XCHECK_BUILD) && $(call SIM_RUN,files.f,xcheck_tb) > sim.log 2>&1; \
	  status=$$?; grep -E "ERROR|rose|xcheck" sim.log; exit $$status

# targets of the specification that sign-off does not measure
# The plans are read as they stand, since the layout that each DEF comes from was built from them.
targets-check: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)
	status=0; \
	$(PYTHON) $(QSCH_ROOT)/scripts/check_targets.py --level qsch_slice --def $(CHECK_SLICE_DEF) \
	  --plan $(SLICE_BUILD)/floorplan/floorplan.json $(addprefix --lef ,$(SLICE_LEFS)) || status=1; \
	$(PYTHON) $(QSCH_ROOT)/scripts/check_targets.py --level qsch_top --def $(CHECK_TOP_DEF) \
	  --plan $(TOP_BUILD)/floorplan/floorplan.json $(addprefix --lef ,$(TOP_LEFS)) || status=1; \
	exit $$status

# revision A1's owner write lands in phase 1 and never beside a pull, proved by
# k-induction on a patched copy of the RTL
# An unknown result, a time-out or a missing task status fails like a
# counterexample.
SBY ?= sby
A1_PHASE_BUILD := $(CHECKS_BUILD)/a1_phase
A1_PHASE_PATCHES ?= $(sort $(wildcard $(QSCH_ROOT)/eco/a1-*.patch))
A1_PHASE_TASKS := slice issue

.PHONY: a1-phase-proof
a1-phase-proof:
	$(if $(A1_PHASE_PATCHES),,$(error no eco/a1-*.patch to apply))
	rm -rf $(A1_PHASE_BUILD)
	mkdir -p $(A1_PHASE_BUILD)/tree
	cp -r $(addprefix $(QSCH_ROOT)/,$(REVB_FOLDERS)) $(A1_PHASE_BUILD)/tree
	for patch in $(A1_PHASE_PATCHES); do \
	  patch -d $(A1_PHASE_BUILD)/tree -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(QSCH_ROOT) && A1_PHASE_TREE=$(A1_PHASE_BUILD)/tree \
	  $(SBY) -f -j 2 --prefix $(A1_PHASE_BUILD)/proof checks/a1_phase.sby > $(A1_PHASE_BUILD)/sby.log 2>&1; \
	  status=$$?; \
	  grep -E "summary: (engine|successful)|DONE|Assert failed|ERROR" $(A1_PHASE_BUILD)/sby.log; \
	  for task in $(A1_PHASE_TASKS); do \
	    result=$$(cut -d' ' -f1 $(A1_PHASE_BUILD)/proof_$$task/status 2>/dev/null); \
	    echo "a1-phase-proof $$task: $${result:-no status}"; \
	    [ "$$result" = PASS ] || status=1; \
	  done; \
	  exit $$status

# layer by layer comparison of two GDS files, by default A0's slice against A1's
# Every layer below M1 is frozen unless GDS_FROZEN names others.
GDS_FROM ?= $(SLICE_BUILD)/final.gds
GDS_TO ?= $(QSCH_ROOT)/build/a1/qsch_slice/final.gds
GDS_REPORT ?= $(CHECKS_BUILD)/gds_layers.rpt
GDS_FROZEN ?=
GDS_LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: gds-layers
gds-layers:
	$(LAYOUT_PYTHON) $(QSCH_ROOT)/scripts/gds_layers.py $(GDS_FROM) $(GDS_TO) --layers $(GDS_LAYER_MAP) \
	  --report $(GDS_REPORT) $(if $(GDS_FROZEN),--frozen '$(GDS_FROZEN)')
