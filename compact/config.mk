# OpenROAD-flow-scripts settings of the compact derivative of the 1.2 GHz grade
#
# The production base's settings (spares/config.mk) in the derivative's slot:
# its own outline, columns, pins, channel mouths and routing reserve.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cancan_sde
export DESIGN_NICKNAME = cancan_sde
export PLATFORM = asap7

# Sources and constraints
# The RTL is release 2.2's, patched in the build folder; the make call passes
# it as RTL_FILES.
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/cancan_sde_1200_func.sdc

# The flow times the scan paths too, so that their hold is repaired.
export SCAN_FREE = 1

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# The slot, its columns and the channel mouths, with the AHB slave held to
# the west column.
include $(PROJECT_DIR)/compact/outline.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/compact/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/compact/pdn.tcl

# Pins
# North and south pins at release 1.0's x, layer and size on the slot's
# edges; west pins in release 1.0's order along the shorter edge.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/compact/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# The slot leaves 15,654 um2 for about 7,300 um2 of cells after repair, 47%,
# and no region may end denser than the base's densest (54% routed), so the
# placer's target sits just above the mean.
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Spare clusters, after global placement and repair, before detailed
# placement and fill
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/compact/detail_place.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/grade/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Every clk chain ends by the west edge (flow/scan_restitch.tcl).
export CANCAN_CHAIN_END = west
export CANCAN_SDC_FILE = $(PROJECT_DIR)/constraints/cancan_sde_1200_func.sdc

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/compact/route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
