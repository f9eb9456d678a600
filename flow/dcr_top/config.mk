export PLATFORM = asap7
export DESIGN_NAME = dcr_top
export DESIGN_NICKNAME = dcr_top

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/dcr_slice

# synthesis; the slice is a black box with the views of its placed layout, so its rtl is left out
SLICE_UNITS = $(filter-out %_pkg.sv,$(shell $(READ_FILES) $(PROJECT_DIR)/designs/dcr_slice.json))
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out $(SLICE_UNITS),$(DESIGN_FILES)))
export SDC_FILE = $(PROJECT_DIR)/flow/dcr_top/dcr_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/dcr_slice.lef
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_VIEWS = $(SLICE_VIEWS)/dcr_slice_slow.lib
FAST_VIEWS = $(SLICE_VIEWS)/dcr_slice_fast.lib
TYPICAL_VIEWS = $(SLICE_VIEWS)/dcr_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan: a strip with the slices in one row over the spine
# west end 35.3 um, four slices of 156.114 um at a pitch of 166.32 um, east end 8.05 um
export CORE_WIDTH ?= 698.436
export CORE_ROWS = 400
export CORE_MARGIN_X = 0.54
export CORE_MARGIN_Y = 0.54
export WEST_WIDTH = 35.3
export SPINE_HEIGHT = 22.14
export CHANNEL_WIDTH = 10.368
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place_top.tcl
export MACRO_PLACE_HALO = 1.08 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_top.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_insert_top.tcl

# placement
export PLACE_DENSITY ?= 0.60
# The placer's routability mode estimates congestion by RUDY, which counts the slices' area, blocked on M1 to M6,
# as overflowed: 69.8% of its tiles (the slices' share of the core) read overflowed in every round of clean rebuild
# 1, and the cells were inflated by 30% on that. It is left off; the one real hot spot, the channel mouth, gets a
# partial blockage of its own instead
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_place_pre_top.tcl
export DCR_MOUTH_HALF_WIDTH = 30
export DCR_MOUTH_DENSITY = 40
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pin_place_top.tcl
# the chains are stitched and the enable tree built once pins and cells are placed, so that they follow the
# spine's final order
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_place_top.tcl
# scan enable tree as in the slice, under a trunk with a BUFx6f repeater every 80 um of the spine
export DCR_ENABLE_LEAF_PITCH = 16
export DCR_ENABLE_LEAF_LOADS = 48
export DCR_ENABLE_BRANCH_PITCH = 64
export DCR_ENABLE_TRUNK_PITCH = 80
export DCR_ENABLE_TRUNK_CELL = BUFx6f_ASAP7_75t_L
# scan data between the west pins and the slices, a repeater every 80 um
export DCR_SCAN_LINE_PITCH = 80
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/slice_buffers_top.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_connect.tcl
# the gateway pins sit 86 um above the spine, and their port buffers are legalized there
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 100}
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route_top.tcl
# timing repair on the routed database, ahead of the filler cells, with extracted parasitics; margins in ps, slew and
# capacitance in percent
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/scripts/eco_route.tcl
export DCR_ECO_SETUP_MARGIN = 10
export DCR_ECO_HOLD_MARGIN = 5
export DCR_ECO_SLEW_MARGIN = 5
export DCR_ECO_CAP_MARGIN = 5

# long nets along the spine, such as the scan enable's trunk, need the upper layers to cross the strip in time
export ENABLE_RESISTANCE_AWARE = 1

# timing repair
export HOLD_SLACK_MARGIN = 15
# inputs: sign-off read their hold up to 28 ps below the flow's repair (scan), 17 ps (events)
export DCR_PORT_HOLD_MARGIN = 35
export DCR_PORT_HOLD_PORTS = scan_en scan_in* gw_* dc_* alert_ready tod* s_axi_*

# clock tree for the top's own registers, with taps of its own for the slices; timing is repaired in the post-tree
# hook, after the constraints are read again
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DCR_SDC = $(SDC_FILE)
export DCR_SLICE_SLOW_LIB = $(SLOW_VIEWS)

# finish: the slices' own layout goes into the stream, and M8 and M9 get resistances for the drop analysis
export ADDITIONAL_GDS = $(SLICE_VIEWS)/dcr_slice.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/final_rc_top.tcl

include $(PROJECT_DIR)/flow/common.mk
