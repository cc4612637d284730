QSCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QSCH_FLOW := $(QSCH_ROOT)/flow
SLICE_BUILD ?= $(QSCH_ROOT)/build/qsch_slice
SLICE_ABSTRACT ?= $(SLICE_BUILD)/abstract
TOP_BUILD ?= $(QSCH_ROOT)/build/qsch_top

export DESIGN_NAME = qsch_top
export DESIGN_NICKNAME = qsch_top
export PLATFORM = asap7

# netlist, constraints and the hardened slice
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/qsch_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(QSCH_ROOT)/constraints/qsch_top_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_BUILD)/views/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(SLICE_ABSTRACT)/qsch_slice.lef

# corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_ABSTRACT)/qsch_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                        $(SLICE_ABSTRACT)/qsch_slice_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(SLICE_BUILD)/final.gds

# floorplan
include $(TOP_BUILD)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/macro_place.tcl
export PDN_TCL = $(QSCH_FLOW)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(QSCH_FLOW)/scripts/top_pdn_post.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QSCH_FLOW)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(QSCH_FLOW)/scripts/global_place_post.tcl
export SCAN_GROUPS = 19 1 clk_ref * 16 3 clk_core *
export SCAN_NO_TAIL = *stage1*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# spare cells
export SPARE_ISLAND = NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 1
export SPARE_PITCH = 40
export SPARE_REACH = 32
export SPARE_ROW_SHARE = 0.3
export SPARE_ZONES = tenant_picker u_picker.* charge u_meter.*
export SPARE_TIE = TIELOx1 L
export SPARE_CLOCK = clk_core
export SPARE_PLAN = $(RESULTS_DIR)/spare_plan.json

# clock tree
# The slices stay on the tree, which balances their clock pins against the
# insertion delay that their views carry. The memories are hung on the register
# tree after it is built. Margins are in ps. The hold margin covers flat
# timing, whose port reference is the mean arrival over the slices' registers
# too, 16 ps earlier than over the top's own.
export PRE_CTS_TCL = $(QSCH_FLOW)/scripts/clock_pre.tcl
export POST_CTS_TCL = $(QSCH_FLOW)/scripts/clock_post.tcl
export MACRO_CLOCK_PINS = fakeregfile*/wclk fakeregfile*/rclk fakeram7*/clk
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 25

# scan order and hold margin by path, switched as in the slice's configuration
# With HOLD_MARGIN_SCOPE = ports the 25 ps above is kept for the paths that start
# or end at a port or at a slice pin (HOLD_BOUNDARY_CELLS), which flat timing
# reads worse than the top alone. The top's own register and memory paths are
# timed alike both ways and take the slice's 10 ps. Shift paths take 10 ps too:
# in tree order their launch and capture flops share a leaf buffer at all but
# 364 of 7,597 hops, and at 25 ps the same-leaf hops alone took 2,154 hold
# buffers (run flow-hold-restitch), while flat timing's worst hold of the top
# stays the slice's +10.2 ps (run flow-hold-tree).
export SCAN_STITCH_STAGE ?= place
export HOLD_MARGIN_SCOPE ?= all
export HOLD_CORE_MARGIN ?= 10
export HOLD_SHIFT_MARGIN ?= 10
export HOLD_BOUNDARY_CELLS = qsch_slice
# clock gates taken up the tree (clock_post.tcl), none in the base
# Revision C gates the top's copies of the four work vectors, which capture the
# slices' outputs. The slices launch them from their earliest leaves, and behind
# a gate and its buffer the copies were clocked about 50 ps after the top's own
# leaves, so repair put 5,150 hold buffers on their D pins (run c-layout-1).
# Two levels up the tree (TOP_CLOCK_GATE_ADVANCE = "g_work* 2") left 1,458, and
# three levels 2,752, where the upper nets' new loads moved the tree (runs
# c-layout-2 and c-layout-3).
export CLOCK_GATE_ADVANCE = $(TOP_CLOCK_GATE_ADVANCE)

# routing
# The repairs on the global routes are skipped here. On the first global route
# they buffered 27,768 nets for wires over the slices (31,424 buffers, 4.3% of
# area), which left 11% of the die over capacity and stopped the router. Hold
# alone is repaired there again, because dispatch_ready's path to its register
# kept +6.8 ps in sign-off after routing and missed flat timing by 0.4 ps, whose
# port reference is stricter (run spares-1).
export POST_GLOBAL_ROUTE_TCL = $(QSCH_FLOW)/scripts/route_hold.tcl
# With HOLD_MARGIN_SCOPE = ports that 20 ps goes to the port paths, for which it
# was set, and the other paths are repaired to the core margin again.
# ROUTE_HOLD_BOUNDARY_CELLS = qsch_slice gives it to the slice pins' paths too,
# at 998 more hold buffers (run flow-hold-treepins).
# TOP_ROUTE_HOLD_MARGIN replaces it where given (revision C: see eco/c.mk)
export ROUTE_HOLD_MARGIN = $(or $(TOP_ROUTE_HOLD_MARGIN),20)
export ROUTE_HOLD_BOUNDARY_CELLS ?=
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(QSCH_FLOW)/scripts/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(QSCH_FLOW)/scripts/final_corners.tcl
