export PLATFORM = asap7
export DESIGN_NAME = dcr_slice
export DESIGN_NICKNAME = dcr_slice

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/flow/dcr_slice/dcr_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib

# floorplan
# 54% of the core less the SRAMs with scan flops in: (3953 + 64) / 0.54 + 5618 um2 over 84.24 um
export CORE_WIDTH ?= 155.034
export CORE_ROWS = 312
export CORE_MARGIN_X = 0.54
export CORE_MARGIN_Y = 0.54
export CHANNEL_WIDTH = 14.04
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_slice.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_insert.tcl

# placement
export PLACE_DENSITY ?= 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_place_slice.tcl
# scan enable tree, timed at the scan clock: BUFx6f leaves of up to 48 SE pins over 16 um bins, BUFx12 branches over
# 64 um regions, no trunk
export DCR_ENABLE_LEAF_PITCH = 16
export DCR_ENABLE_LEAF_LOADS = 48
export DCR_ENABLE_BRANCH_PITCH = 64
export DCR_ENABLE_TRUNK_PITCH = 0
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/global_connect.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# timing repair
export HOLD_SLACK_MARGIN = 10
# scan inputs: sign-off read their hold up to 28 ps below the flow's repair
export DCR_PORT_HOLD_MARGIN = 40
export DCR_PORT_HOLD_PORTS = scan_en scan_in*

# clock tree; timing is repaired in the post-tree hook, after the constraints are read again
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export DCR_CLOCK_REGIONS = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DCR_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/global_route_slice.tcl
# timing repair on the routed database, ahead of the filler cells, with extracted parasitics; margins in ps, slew and
# capacitance in percent
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/scripts/eco_route.tcl
export DCR_ECO_SETUP_MARGIN = 10
export DCR_ECO_HOLD_MARGIN = 5
export DCR_ECO_SLEW_MARGIN = 5
export DCR_ECO_CAP_MARGIN = 5

# finish; the way SRAMs have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_DIR)/flow/common.mk
