QSCH_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# revision C
# An all-layer revision of A1 for power and hold buffers, with A1's outline,
# pins and memories, and A1's function but for the scheduling rules that its
# repairs change. Its RTL is the frozen RTL with A1's patches and then C's
# (eco/c-*.patch) applied to a copy, its bench is A1's with C's tests, and every
# level is built from its own synthesis by the same flow as the base, in a
# make of its own whose build folder is build/c. C's flow settings are the
# variables below; the base keeps the defaults.
C_BUILD ?= $(QSCH_ROOT)/build/c
C_TREE := $(C_BUILD)/tree
C_PATCHES := $(A1_PATCHES) $(sort $(wildcard $(QSCH_ROOT)/eco/c-*.patch))

$(STAMPS)/c_tree.stamp: FORCE
	+@$(STAMP_CMD) $@ $(addprefix $(QSCH_ROOT)/,$(REVISION_FOLDERS)) $(C_PATCHES)

$(C_TREE)/applied: $(STAMPS)/c_tree.stamp
	$(call revision_tree,$(C_TREE),$(C_PATCHES),$(C_BUILD))

C_SLICE_RTL = $(call design_files,$(C_BUILD)/designs/qsch_slice.json)
C_TOP_RTL = $(call design_files,$(C_BUILD)/designs/qsch_top.json)

# flow settings of C
# The chains are ordered along the built tree and the hold margins go by class
# of path (see the slice's and top's config.mk, run record flow-hold). The
# ingress pins are drawn on to the notch edge and the top's view opens its
# pins, as A1's. The chains in tree order add scan wire that placement did not
# see, and the slice's global route ends at about 550 tracks over the adjusted
# capacity with no edge short of tracks, which detailed routing cleared with no
# violation (run c-layout-1), so the slice's gate allows 700. The gates of the
# top's copies of the work vectors are taken two levels up the tree (see the
# top's config.mk). Flat timing counts the port budgets from the mean clock
# arrival over every register of the flat design, which in C lies about 54 ps
# before the top's own mean at the fast corner (276 against 330 ps), and the
# ingress beats missed flat hold by 11.2 ps with the top's 20 ps on the global
# routes (run c-layout-2), so C's port paths take 35 ps there.
C_FLOW_VARS ?= SCAN_STITCH_STAGE=tree HOLD_MARGIN_SCOPE=ports INGRESS_PIN_EDGE=1 TOP_VIEW_OPEN_PINS=1 \
  SLICE_ADJUSTED_OVERFLOW=700 TOP_CLOCK_GATE_ADVANCE='g_work* 2' TOP_ROUTE_HOLD_MARGIN=35

# every A0 target of the flow, checks and hand-off, run on C's build folder
C_MAKE = $(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory \
  STAMPS=$(C_BUILD)/stamps \
  SLICE_BUILD=$(C_BUILD)/qsch_slice SLICE_SYNTH=$(C_BUILD)/qsch_slice/synth/qsch_slice.v \
  SLICE_LIB=$(C_BUILD)/qsch_slice/abstract/qsch_slice_slow.lib \
  TOP_BUILD=$(C_BUILD)/qsch_top TOP_SYNTH=$(C_BUILD)/qsch_top/synth/qsch_top.v \
  TOP_SYNTH_FLAT=$(C_BUILD)/qsch_top/synth_flat/qsch_top.v \
  SLICE_RTL='$(C_SLICE_RTL)' TOP_RTL='$(C_TOP_RTL)' \
  CHECKS_BUILD=$(C_BUILD)/checks UNITS=$(C_BUILD)/units HANDOFF=$(QSCH_ROOT)/build/handoff/c \
  $(C_FLOW_VARS)

.PHONY: c-tree c-synth c-slice-place c-slice c-top c-equivalence c-early c-checks c-handoff

c-tree: $(C_TREE)/applied

c-synth: c-tree
	$(C_MAKE) synth-slice

# through global placement, with the floorplan check
c-slice-place: c-tree
	$(C_MAKE) ci-place-slice

c-slice: c-tree
	$(C_MAKE) slice-place slice-route slice-abstract

c-top: c-slice
	$(C_MAKE) top-place top-route top-abstract

# C's netlist at global placement or routed, against C's RTL
C_EQUIV_STAGE ?= global_place

c-equivalence: c-tree
	$(if $(filter global_place,$(C_EQUIV_STAGE)),$(C_MAKE) $(C_BUILD)/qsch_slice/global_place.v)
	$(C_MAKE) equivalence-slice \
	  EQUIV_SLICE_NETLIST=$(if $(filter global_place,$(C_EQUIV_STAGE)),$(C_BUILD)/qsch_slice/global_place.v,$(C_BUILD)/qsch_slice/orfs/results/asap7/qsch_slice/base/6_final.v)

# C's synthesized netlists against A1's RTL, register by register, each clock
# gate read as the enable of the registers behind it; sign-off proves each
# netlist equal to C's own RTL
C_A1_EQUIV := $(C_BUILD)/equivalence_a1
C_SLICE_SYNTH := $(C_BUILD)/qsch_slice/synth/qsch_slice.v
C_TOP_SYNTH_FLAT := $(C_BUILD)/qsch_top/synth_flat/qsch_top.v
C_NETLIST_slice := $(C_SLICE_SYNTH)
C_NETLIST_top := $(C_TOP_SYNTH_FLAT)

$(STAMPS)/c_a1_equivalence_%.stamp: $(A1_TREE)/applied FORCE
	+@$(STAMP_CMD) $@ $(A1_TREE)/rtl tools/tools.mk $(call equivalence_inputs,$(C_NETLIST_$*),$(C_NETLIST_$*))

$(STAMPS)/c_a1_equivalence_slice.proven: $(STAMPS)/c_a1_equivalence_slice.stamp
	@rm -f $@
	$(call gated_equivalence_job,qsch_slice,$(C_A1_EQUIV)/qsch_slice,$(C_SLICE_SYNTH),$(call design_files,$(A1_BUILD)/designs/qsch_slice.json),clk_core,rst_n: 0,)
	@tail -3 $(C_A1_EQUIV)/qsch_slice/run.log > $@

$(STAMPS)/c_a1_equivalence_top.proven: $(STAMPS)/c_a1_equivalence_top.stamp
	@rm -f $@
	$(call gated_equivalence_job,qsch_top,$(C_A1_EQUIV)/qsch_top,$(C_TOP_SYNTH_FLAT),$(call design_files,$(A1_BUILD)/designs/qsch_top.json),clk_core$(comma) clk_ref,rst_core_n: 0$(comma) rst_ref_n: 0,"control_rule: off")
	@tail -3 $(C_A1_EQUIV)/qsch_top/run.log > $@

.PHONY: c-a1-equivalence
c-a1-equivalence: c-tree a1-tree
	$(C_MAKE) $(C_SLICE_SYNTH) $(C_TOP_SYNTH_FLAT)
	$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory $(STAMPS)/c_a1_equivalence_slice.proven $(STAMPS)/c_a1_equivalence_top.proven
	@echo "C's netlists against A1's RTL:"; cat $(STAMPS)/c_a1_equivalence_slice.proven $(STAMPS)/c_a1_equivalence_top.proven

# C's netlists against A1's RTL unit by unit
# The flat slice found no answer in 20 minutes (run record c-a1-equivalence), so
# each unit is proved on its own from the synthesis that keeps the units as
# modules, and then the level's own logic (glue) with its units as boxes. A
# level is proved when all of its unit and glue jobs exit 0, or when its whole
# job does. These netlists are not the layout's, which sign-off proves against
# C's own RTL. The top's units netlist flattens qsch_update_port into
# qsch_ingress, its only user, so that job covers it.
C_A1_UNITS_EQUIV := $(C_BUILD)/equivalence_a1_units
C_SLICE_UNITS_NETLIST := $(C_BUILD)/units/qsch_slice/qsch_slice.v
C_TOP_UNITS_NETLIST := $(C_BUILD)/units/qsch_top/qsch_top.v
C_A1_SLICE_GOLDEN = $(call design_files,$(A1_BUILD)/designs/qsch_slice.json)
C_A1_TOP_GOLDEN = $(call design_files,$(A1_BUILD)/designs/qsch_top.json)

C_A1_SLICE_UNITS := slice_update_port slice_group_picker slice_queue_picker slice_meter slice_work \
  slice_timer_wheel slice_scrub slice_port_schedule
C_A1_TOP_UNITS := qsch_ingress qsch_picker qsch_issue qsch_meter qsch_dispatch reset_sync

# units that C's repairs change
# The repairs of the tenant pick, the length-0 charge, the wheel's park slot and
# the zero-mantissa wait give these units and the top's glue another function
# than A1's, so they are not compared with A1 and the summary lists them as
# changed. The whole top holds them too, so it is no longer tried.
C_A1_CHANGED_UNITS ?= slice_group_picker slice_meter slice_timer_wheel qsch_picker qsch_issue qsch_meter qsch_top/glue

# the whole levels tried beside the units
# The whole slice, from the same netlist, ended without an answer at the
# 900 s budget, so it runs only when named here.
C_A1_WHOLE_LEVELS ?=
C_A1_UNIT_JOBS ?= 3

# unit settings
# slice_work's own default is 64 groups, so the units that take NUM_GROUPS are
# given the slice's 48. slice_port_schedule has no register.
C_A1_NUM_GROUPS ?= 48
C_A1_GROUP_UNITS := slice_update_port slice_group_picker slice_queue_picker slice_meter slice_work
C_A1_CLOCK_slice_port_schedule :=
C_A1_RESET_qsch_ingress := reset_n: 0$(comma) ready_reset_n: 0
C_A1_RESET_reset_sync := rst_async_n: 0
c_a1_clock = $(if $(filter undefined,$(origin C_A1_CLOCK_$(1))),clk,$(C_A1_CLOCK_$(1)))
c_a1_reset = $(if $(filter undefined,$(origin C_A1_RESET_$(1))),$(2),$(C_A1_RESET_$(1)))

# the whole levels first, since they take longest
c_a1_compared = $(foreach unit,$(2),$(if $(filter $(unit) $(1)/$(unit),$(C_A1_CHANGED_UNITS)),,$(C_A1_UNITS_EQUIV)/$(1)/$(unit)/result.txt))
C_A1_UNIT_RESULTS := $(foreach level,$(C_A1_WHOLE_LEVELS),$(C_A1_UNITS_EQUIV)/$(level)/whole/result.txt) \
  $(call c_a1_compared,qsch_slice,$(C_A1_SLICE_UNITS) glue) \
  $(call c_a1_compared,qsch_top,$(C_A1_TOP_UNITS) glue)

$(C_A1_UNITS_EQUIV)/qsch_slice/%/result.txt: $(C_SLICE_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,$*,$(@D),$<,$(C_A1_SLICE_GOLDEN),$(call c_a1_clock,$*),$(call c_a1_reset,$*,rst_n: 0),,,$(if $(filter $*,$(C_A1_GROUP_UNITS)),NUM_GROUPS=$(C_A1_NUM_GROUPS)))

$(C_A1_UNITS_EQUIV)/qsch_top/%/result.txt: $(C_TOP_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,$*,$(@D),$<,$(C_A1_TOP_GOLDEN),$(call c_a1_clock,$*),$(call c_a1_reset,$*,reset_n: 0),,,)

$(C_A1_UNITS_EQUIV)/qsch_slice/glue/result.txt: $(C_SLICE_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,qsch_slice,$(@D),$<,$(C_A1_SLICE_GOLDEN),clk_core,rst_n: 0,$(C_A1_SLICE_UNITS),scan_out,)

$(C_A1_UNITS_EQUIV)/qsch_slice/whole/result.txt: $(C_SLICE_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,qsch_slice,$(@D),$<,$(C_A1_SLICE_GOLDEN),clk_core,rst_n: 0,,scan_out,)

$(C_A1_UNITS_EQUIV)/qsch_top/glue/result.txt: $(C_TOP_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,qsch_top,$(@D),$<,$(C_A1_TOP_GOLDEN),clk_core$(comma) clk_ref,rst_core_n: 0$(comma) rst_ref_n: 0,$(C_A1_TOP_UNITS) qsch_slice,scan_out,)

$(C_A1_UNITS_EQUIV)/qsch_top/whole/result.txt: $(C_TOP_UNITS_NETLIST) $(A1_TREE)/applied
	$(call unit_equivalence_job,qsch_top,$(@D),$<,$(C_A1_TOP_GOLDEN),clk_core$(comma) clk_ref,rst_core_n: 0$(comma) rst_ref_n: 0,qsch_slice,scan_out,)

# Only exit 0 counts. Every other outcome, a missing result among them, is
# listed as not proved with its verdict, and fails the target unless the other
# route proves the level.
.PHONY: c-a1-equivalence-units
c-a1-equivalence-units: c-tree a1-tree
	$(C_MAKE) $(C_SLICE_UNITS_NETLIST) $(C_TOP_UNITS_NETLIST)
	rm -f $(C_A1_UNIT_RESULTS) $(C_A1_UNITS_EQUIV)/summary.txt
	-$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory -k -j $(C_A1_UNIT_JOBS) $(C_A1_UNIT_RESULTS)
	@cd $(C_A1_UNITS_EQUIV) && failed=0; \
	printf '%-11s %-20s %-11s %5s %8s  %s\n' level job result exit seconds verdict > summary.txt; \
	for result in $(patsubst $(C_A1_UNITS_EQUIV)/%,%,$(C_A1_UNIT_RESULTS)); do \
	  level=$${result%%/*}; job=$${result#*/}; job=$${job%/result.txt}; \
	  if [ -s $$result ]; then read status seconds verdict < $$result; else status=-; seconds=-; verdict="no result"; fi; \
	  if [ "$$status" = 0 ]; then outcome=proved; else outcome="not proved"; fi; \
	  printf '%-11s %-20s %-11s %5s %8s  %s\n' $$level $$job "$$outcome" $$status $$seconds "$$verdict" >> summary.txt; \
	done; \
	for unit in $(C_A1_CHANGED_UNITS); do \
	  case $$unit in */*) level=$${unit%/*}; job=$${unit#*/};; \
	    slice_*) level=qsch_slice; job=$$unit;; *) level=qsch_top; job=$$unit;; esac; \
	  printf '%-11s %-20s %-11s %5s %8s  %s\n' $$level $$job changed - - "not compared: C's repairs change its function" >> summary.txt; \
	done; \
	for level in qsch_slice qsch_top; do \
	  if awk -v level=$$level '$$1 == level && $$2 != "whole" && $$3 != "proved" && $$3 != "changed" { missed = 1 } END { exit missed }' summary.txt; then \
	    echo "$$level: every unchanged unit proved" >> summary.txt; \
	  elif awk -v level=$$level '$$1 == level && $$2 == "whole" && $$3 == "proved" { found = 1 } END { exit !found }' summary.txt; then \
	    echo "$$level: proved as a whole" >> summary.txt; \
	  else echo "$$level: not proved" >> summary.txt; failed=1; fi; \
	done; \
	cat summary.txt; exit $$failed

# early sign-off of both levels: the slice at global placement, the top from
# its synthesis with the slice's views of that stage
c-early: c-slice-place
	$(C_MAKE) ci-slice-views
	$(C_MAKE) $(C_BUILD)/qsch_top/synth/qsch_top.v $(C_BUILD)/qsch_top/views/fakeregfile_128x64.lef \
	  SLICE_ABSTRACT_STAGE=3_3_place_gp SLICE_ABSTRACT=$(C_BUILD)/qsch_slice/abstract_gp
	$(SIGNOFF) run signoff/qsch_slice_c.toml --early $(C_BUILD)/qsch_slice/global_place.def --out build/ci/c_slice_early
	$(SIGNOFF) run signoff/qsch_top_c.toml --early $(C_BUILD)/qsch_top/synth/qsch_top.v \
	  -D slice_views=build/c/qsch_slice/abstract_gp --out build/ci/c_top_early

# C's own checks
# Scan shift through every chain of both levels on the routed netlists, the
# four-state reset check on C's RTL, the floorplan check on the top's view
# with its pins held to their edges, flat timing of the top with four C
# slices, and the hold buffers of both levels against C's goals.
C_HOLD_BUFFERS_SLICE ?= 500
C_HOLD_BUFFERS_TOP ?= 1500

.PHONY: c-scan-check c-xcheck c-top-check c-flat-timing c-hold-buffers c-targets-check

c-scan-check: c-top
	$(C_MAKE) scan-check

c-xcheck: c-tree
	$(C_MAKE) xcheck

c-top-check: c-top
	$(C_MAKE) top-check

c-flat-timing: c-top
	$(C_MAKE) flat-timing

c-targets-check: c-top
	$(C_MAKE) targets-check

# A level over its bound whose miss stands in signoff/pending (key
# c-hold-buffers:LEVEL) is a listed miss: the target then writes
# HOLD_BUFFERS_LISTED, so that the sign-off summary names it as such.
HOLD_BUFFERS_LISTED ?= $(SIGNOFF_OUT)/c-hold-buffers.listed

c-hold-buffers: c-top
	@status=0; \
	for level in qsch_slice:$(C_HOLD_BUFFERS_SLICE) qsch_top:$(C_HOLD_BUFFERS_TOP); do \
	  name=$${level%%:*}; \
	  $(PYTHON) $(QSCH_ROOT)/scripts/hold_buffers.py --def $(C_BUILD)/$$name/final.def --max $${level#*:} --level $${name}_c \
	    --pending $(QSCH_ROOT)/signoff/pending --key c-hold-buffers:$${name}_c; \
	  result=$$?; \
	  if [ $$result = 4 ]; then mkdir -p $(dir $(HOLD_BUFFERS_LISTED)); echo $${name}_c >> $(HOLD_BUFFERS_LISTED); \
	  elif [ $$result != 0 ]; then status=1; fi; \
	done; \
	exit $$status

# C's pins against A1's: the outline and pin tables of C's routed top and view,
# written as the integration notes' tables (A1's, run pins-a1), must equal
# them but for the count of other nets' shapes in each pin opening, which
# follows the routing
c-pins-check: c-top
	$(PYTHON) $(QSCH_ROOT)/scripts/outline_table.py --def $(C_BUILD)/qsch_top/final.def \
	  --view $(C_BUILD)/qsch_top/abstract/qsch_top.lef --run pins-a1 --command "make outline-table OUTLINE_RUN=pins-a1" \
	  --out $(C_BUILD)/outline.rst
	$(PYTHON) $(QSCH_ROOT)/scripts/pin_compare.py $(QSCH_ROOT)/doc/outline.rst $(C_BUILD)/outline.rst \
	  --ignore "Shapes of other nets in the opening"

# the pin trial of A1's view, on C's
c-pin-trial: c-top
	$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory a1-pin-trial \
	  A1_PIN_TRIAL_VIEW=$(C_BUILD)/qsch_top/abstract/qsch_top.lef A1_PIN_TRIAL=$(C_BUILD)/pin_trial

.PHONY: c-pins-check c-pin-trial
c-checks: c-scan-check c-xcheck c-top-check c-pins-check c-pin-trial c-flat-timing c-targets-check c-a1-equivalence-units

c-equivalence-routed: c-slice
	$(MAKE) -f $(QSCH_ROOT)/Makefile --no-print-directory c-equivalence C_EQUIV_STAGE=routed

c-handoff: c-top
	$(C_MAKE) -o $(C_BUILD)/qsch_slice/orfs/results/asap7/qsch_slice/base/inputs.stamp \
	  -o $(C_BUILD)/qsch_top/orfs/results/asap7/qsch_top/base/inputs.stamp handoff-views

# pictures of C's routed levels
c-pictures: c-top
	$(C_MAKE) $(C_BUILD)/qsch_slice/qsch_slice_routed.png $(C_BUILD)/qsch_top/qsch_top_routed.png

# revision D: revision B's debt rule brought onto C
# Revision B's patches apply after A1's and C's, and B's ECO runs on C's
# routed slice; D's top is C's top with D's slices. The targets are B's, run in
# a make of their own on build/revd.
D_BUILD ?= $(QSCH_ROOT)/build/revd
D_PATCHES = $(C_PATCHES) $(sort $(wildcard $(QSCH_ROOT)/eco/revb-*.patch))
C_SLICE_RESULTS := $(C_BUILD)/qsch_slice/orfs/results/asap7/qsch_slice/base
C_TOP_RESULTS := $(C_BUILD)/qsch_top/orfs/results/asap7/qsch_top/base

D_MAKE = $(C_MAKE) -o $(C_SLICE_RESULTS)/inputs.stamp -o $(C_TOP_RESULTS)/inputs.stamp \
  REVB_BUILD=$(D_BUILD) REVB_PATCHES='$(D_PATCHES)' ECO_PREFIX=eco_revd_ \
  REVB_START_RESULTS=$(C_SLICE_RESULTS) REVB_START_SDC=$(C_SLICE_RESULTS)/6_final.sdc \
  REVB_START_SYNTH=$(C_BUILD)/qsch_slice/synth/qsch_slice.v REVB_START_SLICE=$(C_BUILD)/qsch_slice REVB_BLOCK_SDC= \
  REVB_START_TARGET= REVB_TOP_START_TARGET= REVB_TOP_ABSTRACT_TARGET= \
  REVB_TOP_START_RESULTS=$(C_TOP_RESULTS) REVB_TOP_START_PARASITICS=$(C_BUILD)/qsch_top/parasitics \
  REVB_TOP_START_ABSTRACT=$(C_BUILD)/qsch_top/abstract REVB_HANDOFF=$(QSCH_ROOT)/build/handoff/revd

.PHONY: d-slice d-top d-equivalence d-checks d-handoff

d-slice: c-top
	$(D_MAKE) revb-slice

d-top: d-slice
	$(D_MAKE) revb-top

d-equivalence: d-slice
	$(D_MAKE) revb-equivalence

d-checks: d-top
	$(D_MAKE) revb-checks

d-handoff: d-top
	$(D_MAKE) revb-handoff

# probe of tenant shares at full load (run record shares-probe)
# C's bench with runs/shares-probe.patch, whose test=probe_shares loads tenants
# of quanta 1 and 8 in every slice and prints their records, the beats waiting
# at the ingress and the heavy tenant's queues in the block. Each case is a list
# of plusargs; the cases run one after another, and a case that ends without
# its PROBE line or without BENCH PASS fails the target.
C_SHARES_PROBE := $(C_BUILD)/shares-probe
C_SHARES_CASES ?= queues=32 queues=32,drain=1 queues=32,drain=1,reads=1 queues=32,reads=1 \
  $(foreach q,5 6 7 8 9 10 12 16,queues=$(q),drain=1 queues=$(q),drain=1,alone=1) \
  queues=5 queues=6 queues=8 queues=10 queues=16 queues=8,drain=1,reads=1 queues=10,drain=1,reads=1 queues=16,drain=1,reads=1

.PHONY: c-shares-probe
c-shares-probe: c-tree
	$(call check_simulator)
	rm -rf $(C_SHARES_PROBE)
	mkdir -p $(C_SHARES_PROBE)/tb
	cp $(C_TREE)/tb/qsch_tb_pkg.sv $(C_TREE)/tb/qsch_tb.sv $(C_SHARES_PROBE)/tb/
	patch -s -p1 -d $(C_SHARES_PROBE) < $(QSCH_ROOT)/runs/shares-probe.patch
	printf '%s\n' $(MACRO_MODELS) $(addprefix $(QSCH_ROOT)/,$(C_TOP_RTL)) \
	  $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(addprefix $(C_SHARES_PROBE)/tb/,qsch_tb_pkg.sv qsch_tb.sv) \
	  > $(C_SHARES_PROBE)/files.f
	@cd $(C_SHARES_PROBE) && status=0; rm -f shares.txt; \
	for case in $(C_SHARES_CASES); do \
	  args=$$(echo $$case | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  $(call SIM_RUN,files.f,qsch_tb) +test=probe_shares +period_ns=1.111 $$args > $$case.log 2>&1; \
	  if grep -q "BENCH PASS" $$case.log && grep -q "PROBE shares" $$case.log; then grep "PROBE shares" $$case.log >> shares.txt; \
	  else echo "$$case: no result (see $(C_SHARES_PROBE)/$$case.log)" >> shares.txt; status=1; fi; \
	done; \
	cat shares.txt; exit $$status

# the ingress fault of run record ingress-fault
# Bit 63 of a beat lost at the ingress port register, so that opcodes 0x9, 0xa
# and 0xb act as an update, a write and a read. C's bench runs the test below in
# the simulator on C's RTL, where it must pass, and on a copy of that RTL with
# the fault on one line, where it must fail.
C_INGRESS_FAULT := $(C_BUILD)/ingress-fault
C_INGRESS_FAULT_TEST ?= unknown_opcodes

.PHONY: c-ingress-fault
c-ingress-fault: c-tree
	$(call check_simulator)
	rm -rf $(C_INGRESS_FAULT)
	mkdir -p $(C_INGRESS_FAULT)/rtl
	sed 's/beat <= {ingress_data\[63:60\], /beat <= {ingress_data[62:60], /' $(C_TREE)/rtl/top/qsch_ingress.sv \
	  > $(C_INGRESS_FAULT)/rtl/qsch_ingress.sv
	test "$$(diff $(C_TREE)/rtl/top/qsch_ingress.sv $(C_INGRESS_FAULT)/rtl/qsch_ingress.sv | grep -c '^>')" = 1
	printf '%s\n' $(MACRO_MODELS) $(addprefix $(QSCH_ROOT)/,$(C_TOP_RTL)) \
	  $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v) $(C_TREE)/tb/qsch_tb_pkg.sv $(C_TREE)/tb/qsch_tb.sv \
	  > $(C_INGRESS_FAULT)/design.f
	sed 's#^.*/rtl/top/qsch_ingress.sv$$#$(C_INGRESS_FAULT)/rtl/qsch_ingress.sv#' $(C_INGRESS_FAULT)/design.f > $(C_INGRESS_FAULT)/fault.f
	test "$$(grep -c '^$(C_INGRESS_FAULT)/rtl/qsch_ingress.sv$$' $(C_INGRESS_FAULT)/fault.f)" = 1
	@cd $(C_INGRESS_FAULT) && status=0; \
	for rtl in design fault; do \
	  $(call SIM_RUN,$$rtl.f,qsch_tb) --seed 1 +test=$(C_INGRESS_FAULT_TEST) +period_ns=1.111 > $$rtl.log 2>&1; \
	  echo "$$rtl: exit $$?, $$(grep -c 'BENCH FAIL' $$rtl.log) failures, $$(grep -c 'BENCH PASS' $$rtl.log) BENCH PASS"; \
	done; \
	if ! grep -q "BENCH PASS" design.log; then echo "the test fails on C's RTL (see $(C_INGRESS_FAULT)/design.log)"; status=1; fi; \
	if grep -q "BENCH PASS" fault.log || ! grep -q "BENCH FAIL $(C_INGRESS_FAULT_TEST)" fault.log; then \
	  echo "the test passes on the copy with the fault (see $(C_INGRESS_FAULT)/fault.log)"; status=1; fi; \
	grep -m 3 "BENCH FAIL" fault.log; exit $$status
