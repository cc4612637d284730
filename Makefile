QSCH_ROOT := $(CURDIR)
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk
include eco/a1.mk
include eco/c.mk
include eco/eco.mk

.DEFAULT_GOAL := ci
.PHONY: ci model-test c-model-test ci-parallel ci-function-c-top ci-function-c-slice ci-layout-c ci-layout ci-slice-place ci-slice-views ci-equivalence ci-early

# checks that CI runs on every landing, on revision C: the ingress fault
# against its bench's test=unknown_opcodes, then its bench at both levels
# beside its slice's flow through global placement, the proof of that netlist
# against C's RTL and the early sign-off of both levels
ci: model-test
	$(MAKE) c-tree a1-tree
	$(MAKE) c-model-test
	$(MAKE) c-ingress-fault
	$(MAKE) -j3 ci-parallel

ci-parallel: ci-function-c-top ci-function-c-slice ci-layout-c

model-test:
	$(PYTHON) -m unittest discover -s model -t . -q

# the reference model of C's tree, which follows C's rules
c-model-test:
	cd $(C_TREE) && $(PYTHON) -m unittest discover -s model -t . -q

ci-function-c-top:
	$(SIGNOFF) run signoff/qsch_top_c.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/c_top_function

ci-function-c-slice:
	$(SIGNOFF) run signoff/qsch_slice_c.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/c_slice_function

# the layout chain runs serially, since the stock flow is not safe under a parallel make
ci-layout-c:
	$(MAKE) -j1 c-slice-place
	$(MAKE) -j1 c-equivalence
	$(MAKE) -j1 c-early

# the stock flow is not safe under a parallel make, so the layout chain runs serially
ci-layout:
	$(MAKE) -j1 ci-slice-place
	$(MAKE) -j1 ci-equivalence
	$(MAKE) -j1 ci-early

ci-slice-place: ci-place-slice

# the netlist of the last stage that CI runs, proved against the RTL
$(SLICE_BUILD)/global_place.v: $(SLICE_RESULTS)/3_3_place_gp.odb
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/write_netlist.tcl

ci-equivalence: $(SLICE_BUILD)/global_place.v
	$(MAKE) equivalence-slice EQUIV_SLICE_NETLIST=$(SLICE_BUILD)/global_place.v

# CI stops the slice at global placement, so the top's early run reads views of that stage
ci-slice-views: ci-slice-place
	$(MAKE) slice-abstract slice-abstract-typical SLICE_ABSTRACT_STAGE=3_3_place_gp SLICE_ABSTRACT=$(SLICE_BUILD)/abstract_gp

ci-early: ci-slice-views
	$(MAKE) $(TOP_SYNTH) $(TOP_VIEWS)/fakeregfile_128x64.lef SLICE_ABSTRACT_STAGE=3_3_place_gp SLICE_ABSTRACT=$(SLICE_BUILD)/abstract_gp
	$(SIGNOFF) run signoff/qsch_slice.toml --early $(SLICE_BUILD)/global_place.def --out build/ci/slice_early
	$(SIGNOFF) run signoff/qsch_top.toml --early $(TOP_SYNTH) -D slice_views=build/qsch_slice/abstract_gp --out build/ci/top_early
