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
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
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

# floorplan
include $(TOP_BUILD)/floorplan/floorplan.mk
export PRE_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(QSCH_FLOW)/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/macro_place.tcl
export PDN_TCL = $(QSCH_FLOW)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(QSCH_FLOW)/scripts/check_supply.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(QSCH_FLOW)/scripts/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QSCH_FLOW)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(QSCH_FLOW)/scripts/check_endpoints.tcl
export SCAN_GROUPS = 19 1 clk_ref * 16 3 clk_core *
export SCAN_NO_TAIL = *stage1*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export HOLD_SLACK_MARGIN = 0.02
export SKIP_CTS_REPAIR_TIMING = 1

# reports
export PRE_FINAL_REPORT_TCL = $(QSCH_FLOW)/scripts/layer_rc.tcl
