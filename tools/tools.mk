QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SIMULATOR ?= poppy
PYTHON ?= python3

# the router, for the flow's OPENROAD_EXE
PNR_EXE ?= $(shell command -v laypnr)

# the router's tree builder spends skew on timing unless a limit (ps) bounds it
PNR_CTS_ARGS ?= -max_skew 30

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SLICE_RTL := $(call design_files,designs/qsch_slice.json)
TOP_RTL := $(call design_files,designs/qsch_top.json)

# content stamps
# A checkout gives every source a new date, so each stage depends on a stamp
# that is rewritten only when the names or contents of its sources change. The
# stamp rules run on every call, under -n too (the + prefix), so that a dry run
# shows the stages that a change would redo.
STAMPS ?= $(QSCH_ROOT)/build/stamps
STAMP_CMD ?= $(PYTHON) $(QSCH_ROOT)/scripts/content_stamp.py --root $(QSCH_ROOT)

.PHONY: FORCE
FORCE:

# synthesis
# absolute, so that the layout's netlist prerequisites name these same targets
SLICE_SYNTH ?= $(QSCH_ROOT)/build/qsch_slice/synth/qsch_slice.v
TOP_SYNTH ?= $(QSCH_ROOT)/build/qsch_top/synth/qsch_top.v
TOP_SYNTH_FLAT ?= $(QSCH_ROOT)/build/qsch_top/synth_flat/qsch_top.v

.PHONY: synth synth-slice synth-top synth-top-flat equivalence-slice equivalence-top-flat

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)
synth-top: $(TOP_SYNTH)
synth-top-flat: $(TOP_SYNTH_FLAT)

# the slice's slow view, once its layout has written one
SLICE_LIB ?= build/qsch_slice/abstract/qsch_slice_slow.lib

# Each run synthesizes a copy of its sources, which the equivalence check then
# reads as its reference, so that both see the same text. A netlist equal to
# the one it replaces keeps that one's date, so that the layout behind it stands,
# and its stamp takes that date too, or the next make would run it again.
# $(1) top, $(2) variant, $(3) netlist, $(4) constraints, $(5) sources,
# $(6) folder that the source names count from, by default the project's,
# $(7) choices file of an earlier run to build like
define synth_run
	rm -f $(patsubst %/,%,$(dir $(3))).previous.v
	if [ -f $(3) ]; then cp -p $(3) $(patsubst %/,%,$(dir $(3))).previous.v; fi
	rm -rf $(dir $(3))
	mkdir -p $(dir $(3))sources
	cd $(or $(6),.) && cp --parents $(5) $(abspath $(dir $(3)))/sources
	SLICE_LIB=$(SLICE_LIB) SYNTH_LIKE=$(7) $(GATESYN) $(QSCH_ROOT)/tools/synth.tcl $(1) $(2) $(dir $(3)) $(4) $(addprefix $(dir $(3))sources/,$(5)) > $(patsubst %/,%,$(dir $(3))).log 2>&1 || (tail -20 $(patsubst %/,%,$(dir $(3))).log; false)
	@grep -E "FLOW-040|PROOF-001" $(patsubst %/,%,$(dir $(3))).log
	if cmp -s $(3) $(patsubst %/,%,$(dir $(3))).previous.v; then touch -r $(patsubst %/,%,$(dir $(3))).previous.v $(3); touch -r $(3) $<; echo "$(3): unchanged"; fi
	rm -f $(patsubst %/,%,$(dir $(3))).previous.v
endef

$(STAMPS)/synth_slice.stamp: FORCE
	+@$(STAMP_CMD) $@ tools/synth.tcl constraints/qsch_slice_func.sdc $(SLICE_RTL)

# the top's synthesis reads the slice's slow view where one exists
$(STAMPS)/synth_top.stamp: FORCE
	+@$(STAMP_CMD) $@ tools/synth.tcl constraints/qsch_top_func.sdc $(TOP_RTL) $(wildcard $(SLICE_LIB))

$(STAMPS)/synth_top_flat.stamp: FORCE
	+@$(STAMP_CMD) $@ tools/synth.tcl constraints/qsch_top_func.sdc $(TOP_RTL)

$(SLICE_SYNTH): $(STAMPS)/synth_slice.stamp
	$(call synth_run,qsch_slice,block,$@,constraints/qsch_slice_func.sdc,$(SLICE_RTL))

$(TOP_SYNTH): $(STAMPS)/synth_top.stamp
	$(call synth_run,qsch_top,block,$@,constraints/qsch_top_func.sdc,$(TOP_RTL))

$(TOP_SYNTH_FLAT): $(STAMPS)/synth_top_flat.stamp
	$(call synth_run,qsch_top,flat,$@,constraints/qsch_top_func.sdc,$(TOP_RTL))

# cells and area by unit
# The units runs keep the units as modules, and logic is not optimized across
# their borders, so their totals come out above those of the normal netlists,
# which stay as they are. Macro areas are read from the LEF, the slice's from
# its abstract.
UNITS ?= $(QSCH_ROOT)/build/units
UNIT_AREAS = $(PYTHON) $(QSCH_ROOT)/scripts/unit_areas.py
UNIT_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef)
UNIT_SLICE_LEF ?= $(SLICE_ABSTRACT)/qsch_slice.lef

.PHONY: unit-areas unit-areas-slice unit-areas-top

unit-areas: unit-areas-slice unit-areas-top

$(UNITS)/qsch_slice/qsch_slice.v: $(STAMPS)/synth_slice.stamp
	$(call synth_run,qsch_slice,units,$@,constraints/qsch_slice_func.sdc,$(SLICE_RTL))

$(UNITS)/qsch_top/qsch_top.v: $(STAMPS)/synth_top.stamp
	$(call synth_run,qsch_top,units,$@,constraints/qsch_top_func.sdc,$(TOP_RTL))

$(UNITS)/qsch_slice.txt: $(UNITS)/qsch_slice/qsch_slice.v
	cp $(UNITS)/qsch_slice/cells.txt $@

$(UNITS)/qsch_top.txt: $(UNITS)/qsch_top/qsch_top.v
	cp $(UNITS)/qsch_top/cells.txt $@

unit-areas-slice: $(UNITS)/qsch_slice.txt
	@$(UNIT_AREAS) --top qsch_slice --netlist $(UNITS)/qsch_slice/qsch_slice.v $(addprefix --lef ,$(UNIT_LEFS)) $<

unit-areas-top: $(UNITS)/qsch_top.txt
	@$(UNIT_AREAS) --top qsch_top --netlist $(UNITS)/qsch_top/qsch_top.v $(addprefix --lef ,$(UNIT_LEFS) $(UNIT_SLICE_LEF)) $<

# equivalence
# eqcheck refuses paths through links and inputs in its working folder, so each
# job runs in the real build folder with its inputs in in/. Scan outputs are
# taken off both sides and scan_en is held low, since stitching rewires the
# chains. The resets are held for the first four cycles, so states that no reset
# leads to are not compared. An explicit x of the RTL is taken as a free choice.
# Only exit 0 passes.
EQUIV_SLICE_NETLIST ?= $(SLICE_SYNTH)
EQUIV_TOP_NETLIST ?= $(TOP_SYNTH_FLAT)
EQCHECK_WALL_S ?= 3600
# job folders beside each level's synthesis
EQUIV_SLICE_JOB ?= $(patsubst %/synth/,%/eqcheck,$(dir $(SLICE_SYNTH)))
EQUIV_TOP_JOB ?= $(patsubst %/synth_flat/,%/eqcheck_flat,$(dir $(TOP_SYNTH_FLAT)))

comma := ,
space := $() $()
eqcheck_libs = $(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))

# $(1) top, $(2) job folder, $(3) netlist, $(4) synthesis folder, $(5) sources, $(6) clocks,
# $(7) resets held for the first cycles, $(8) extra job lines
define eqcheck_job
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "reference and job for $(1) in $(2)"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(addprefix $(4)sources/,$(5)) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; false)
	@$(PYTHON) tools/drop_ports.py --top $(1) --port scan_out $(3) $(2)/in/netlist.v
	@cp -r $(4)stages $(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(eqcheck_libs)]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [$(6)]" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(7)}" \
	  "reset_cycles: 4" \
	  "hints: [in/stages]" \
	  "threads: 4" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(8) > $(2)/job.yaml
	@cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef

# a revision's netlist against another revision's RTL, register by register,
# with each library clock gate of the netlist read as the enable of the
# registers behind it; the netlist is proved against its own RTL elsewhere,
# and the stages of its own synthesis serve as hints
# $(1) top, $(2) job folder, $(3) netlist, $(4) golden sources (from the
# project's root), $(5) clocks, $(6) resets, $(7) extra job lines
define eqcheck_gated_job
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "golden reference and netlist for $(1) in $(2)"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; false)
	@$(PYTHON) tools/drop_ports.py --top $(1) --port scan_out $(3) $(2)/in/netlist.v
	@cp -r $(dir $(3))stages $(2)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(eqcheck_libs)]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock_gates: as_enables" \
	  "hints: [in/stages]" \
	  "clock: [$(5)]" \
	  "constants: {scan_en: 0}" \
	  "reset: {$(6)}" \
	  "reset_cycles: 4" \
	  "threads: 4" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(7) > $(2)/job.yaml
	@cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef

# one module of a netlist that keeps its units as modules, against the golden
# RTL of that module, with clock gates read as enables as above
# A unit of the candidate that has a scan_en port where the golden's has none
# gets scan_en tied low inside it, since the checker refuses a port that only
# one side has. Units named as boxes are boxes on both sides: their bodies are
# taken out of the candidate, and their instances lose the scan_en pin where the
# golden's box has none, which the proof of the unit itself covers. The job
# never stops the make: it writes result.txt (exit status, seconds, verdict).
# With two clocks the control rule is off, as in the top's own proof.
# $(1) module, $(2) job folder, $(3) netlist, $(4) golden sources (from the
# project's root), $(5) clocks, $(6) resets, $(7) units taken as boxes,
# $(8) ports taken off both sides, $(9) parameters of the module (NAME=VALUE)
EQCHECK_UNIT_WALL_S ?= 900
EQCHECK_UNIT_THREADS ?= 2

eqcheck_unit_awk = BEGIN { n = split(boxes, list, " "); for (i = 1; i <= n; i++) boxed[list[i]] = 1; \
    n = split(strip, list, " "); for (i = 1; i <= n; i++) stripped[list[i]] = 1 } \
  /^module / { name = $$2; sub(/\(.*/, "", name); header = (name == top) } \
  name in boxed { next } \
  header && tie { sub(/\(scan_en, /, "("); sub(/ scan_en,/, ""); sub(/, scan_en\);/, ");") } \
  header && /\);$$/ { header = 0 } \
  name == top && tie && /^  input scan_en;$$/ { print "  wire scan_en;"; print "  assign scan_en = 1\047b0;"; next } \
  name == top && /^  [A-Za-z_0-9]+ [^ ]+ \($$/ { cell = $$1 } \
  name == top && (cell in stripped) && /^ *\.scan_en\(/ { next } \
  /\);$$/ { cell = "" } \
  { print }

eqcheck_verdict = import json, sys; report = json.load(open(sys.argv[1])); \
  print(report.get("verdict", ""), report.get("why") or "; ".join(reason.get("code", "") for reason in report.get("reasons", [])))

define eqcheck_unit_job
	@rm -rf $(2)
	@mkdir -p $(2)/in
	@echo "$(1): golden reference and netlist in $(2)"
	@if ! $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(8)) $(addprefix --blackbox ,$(7)) $(addprefix -G ,$(9)) \
	    --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1; then \
	  echo "5 0 the reference was not written (reference.log)" > $(2)/result.txt; exit 0; fi; \
	if grep -q '^  input scan_en;' $(2)/in/reference.v; then tie=0; else tie=1; fi; \
	strip=; for unit in $(7); do \
	  sed -n "/^module $$unit(/,/^endmodule/p" $(2)/in/reference.v.boxes | grep -q '^  input scan_en;' || strip="$$strip $$unit"; done; \
	$(if $(8),$(PYTHON) tools/drop_ports.py --top $(1) $(addprefix --port ,$(8)) $(3) /dev/stdout,cat $(3)) \
	  | awk -v top=$(1) -v tie=$$tie -v boxes="$(7)" -v strip="$$strip" '$(eqcheck_unit_awk)' > $(2)/in/netlist.v; \
	cp -rl $(dir $(3))stages $(2)/in/stages; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(eqcheck_libs)]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock_gates: as_enables" \
	  "hints: [in/stages]" \
	  $(if $(5),"clock: [$(5)]" "reset: {$(6)}" "reset_cycles: 4") \
	  "threads: $(EQCHECK_UNIT_THREADS)" \
	  "budget_wall_s: $(EQCHECK_UNIT_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(if $(word 2,$(subst $(comma), ,$(5))),"control_rule: off") > $(2)/job.yaml; \
	if [ $$tie = 0 ]; then echo "constants: {scan_en: 0}" >> $(2)/job.yaml; fi
	@[ -f $(2)/job.yaml ] || exit 0; cd "$$(realpath $(2))" && start=$$(date +%s); \
	timeout $$(( $(EQCHECK_UNIT_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 124 ]; then verdict="stopped past the budget"; \
	elif [ -s report.json ]; then verdict=$$($(PYTHON) -c '$(eqcheck_verdict)' report.json 2>&1 | head -1); \
	else verdict="no report"; fi; \
	echo "$$status $$seconds $$verdict" > result.txt; echo "$(1): exit $$status after $$seconds s, $$verdict"
endef

# the step's names for the makefiles outside tools/
equivalence_job = $(call eqcheck_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
gated_equivalence_job = $(call eqcheck_gated_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
unit_equivalence_job = $(call eqcheck_unit_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))
equivalence_inputs = $(call eqcheck_inputs,$(1),$(2))

# A proof is kept until the netlist, the reference sources or the job's inputs
# change. The marker is written only on exit 0.
eqcheck_inputs = tools/drop_ports.py $(1) $(dir $(2))sources $(dir $(2))stages --value wall=$(EQCHECK_WALL_S)

$(STAMPS)/eqcheck_slice.stamp: $(EQUIV_SLICE_NETLIST) $(SLICE_SYNTH) FORCE
	+@$(STAMP_CMD) $@ $(call eqcheck_inputs,$(EQUIV_SLICE_NETLIST),$(SLICE_SYNTH))

$(STAMPS)/eqcheck_slice.proven: $(STAMPS)/eqcheck_slice.stamp $(EQUIV_SLICE_NETLIST) $(SLICE_SYNTH)
	@rm -f $@
	$(call eqcheck_job,qsch_slice,$(EQUIV_SLICE_JOB),$(EQUIV_SLICE_NETLIST),$(dir $(SLICE_SYNTH)),$(SLICE_RTL),clk_core,rst_n: 0,)
	@tail -3 $(EQUIV_SLICE_JOB)/run.log > $@

equivalence-slice: $(STAMPS)/eqcheck_slice.proven
	@echo "equivalence of $(EQUIV_SLICE_NETLIST) to the RTL:"; cat $<

# With two clocks the control rule is off, so glitches and crossings are left to
# the sign-off crossing check.
$(STAMPS)/eqcheck_top_flat.stamp: $(EQUIV_TOP_NETLIST) $(TOP_SYNTH_FLAT) FORCE
	+@$(STAMP_CMD) $@ $(call eqcheck_inputs,$(EQUIV_TOP_NETLIST),$(TOP_SYNTH_FLAT))

$(STAMPS)/eqcheck_top_flat.proven: $(STAMPS)/eqcheck_top_flat.stamp $(EQUIV_TOP_NETLIST) $(TOP_SYNTH_FLAT)
	@rm -f $@
	$(call eqcheck_job,qsch_top,$(EQUIV_TOP_JOB),$(EQUIV_TOP_NETLIST),$(dir $(TOP_SYNTH_FLAT)),$(TOP_RTL),clk_core$(comma) clk_ref,rst_core_n: 0$(comma) rst_ref_n: 0,"control_rule: off")
	@tail -3 $(EQUIV_TOP_JOB)/run.log > $@

equivalence-top-flat: $(STAMPS)/eqcheck_top_flat.proven
	@echo "equivalence of $(EQUIV_TOP_NETLIST) to the RTL:"; cat $<

# four-state simulation of a file list: $(1) list, $(2) top
SIM_RUN = $(SIMULATOR) sim --timescale 1ns/1ps -f $(1) --top $(2)

# gate level, with the timing of the cell models off
SIM_GATE_RUN = $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads 4 -f $(1) --top $(2)
