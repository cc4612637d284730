QSCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QSCH_FLOW := $(QSCH_ROOT)/flow
SLICE_BUILD ?= $(QSCH_ROOT)/build/qsch_slice

export DESIGN_NAME = qsch_slice
export DESIGN_NICKNAME = qsch_slice
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(SLICE_BUILD)/synth/qsch_slice.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(QSCH_ROOT)/constraints/qsch_slice_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# floorplan
include $(SLICE_BUILD)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/macro_place.tcl
export PDN_TCL = $(QSCH_FLOW)/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(QSCH_FLOW)/scripts/check_supply.tcl
# The top's analysis draws the slice's whole current at one point of each M6
# pin, so a pin's current runs along the strap to the top's nearest M7 strap.
# A pair every 10.8 um halves that current, and straps of 0.416 um cut the
# strap's resistance by a third, for about 10% of the M6 tracks.
export M6_STRAP_PITCH = 10.8
export M6_STRAP_WIDTH = 0.416
export M6_TRACK_SHARE = 0.11

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QSCH_FLOW)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/slice_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(QSCH_FLOW)/scripts/global_place_post.tcl
export SCAN_GROUPS = 0 4 clk_core *
export SCAN_NO_TAIL = *stage1*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# spare cells
export SPARE_ISLAND = NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 1
export SPARE_PITCH = 26
export SPARE_REACH = 22
export SPARE_ROW_SHARE = 0.3
export SPARE_ZONES = admit_charge u_meter.s[45]_* update_port u_update_port.* group_picker u_group_picker.*
export SPARE_TIE = TIELOx1 L
export SPARE_CLOCK = clk_core
export SPARE_PLAN = $(RESULTS_DIR)/spare_plan.json

# clock tree
# The stock repair after the tree is skipped, and runs in the post hook once the
# constraints are read again against the tree. Margins are in ps, the
# libraries' unit. The hold margin covers the few ps by which the block's hold
# reads worse in flat timing.
export PRE_CTS_TCL = $(QSCH_FLOW)/scripts/clock_pre.tcl
export POST_CTS_TCL = $(QSCH_FLOW)/scripts/clock_post.tcl
export MACRO_CLOCK_PINS = fakeram*/clk
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# scan order and hold margin by path
# SCAN_STITCH_STAGE = tree orders each chain again once the tree is built, leaf
# by leaf in tree order, with its flops and ports kept, so that a shift path
# starts and ends on one leaf buffer wherever it can. HOLD_MARGIN_SCOPE = ports
# keeps the margin above for the paths from and to the ports, and repairs the
# other paths to HOLD_CORE_MARGIN and the scan inputs to HOLD_SHIFT_MARGIN. The
# defaults build the base layout. Both margins stay at 10 ps here, the margin
# that the base signed off with (+10.2 ps of hold at the fast corner), because
# the chains in tree order need no less: they leave 33 hold buffers on scan
# inputs after global route, against 886 (runs flow-hold-tree and flow-hold-base).
export SCAN_STITCH_STAGE ?= place
export HOLD_MARGIN_SCOPE ?= all
export HOLD_CORE_MARGIN ?= 10
export HOLD_SHIFT_MARGIN ?= 10

# routing
export POST_GLOBAL_ROUTE_TCL = $(QSCH_FLOW)/scripts/route_gate.tcl

# final report
export POST_FINAL_REPORT_TCL = $(QSCH_FLOW)/scripts/final_corners.tcl
