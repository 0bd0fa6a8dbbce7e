# ORFS configuration of the lane partition
LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = vxe_lane
export DESIGN_NICKNAME = vxe_lane

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_ROOT)/designs/vxe_lane.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/vxe_lane.sdc
export VXE_SDC = $(SDC_FILE)

# SRAM views, one typical Liberty used at both corners
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(LANE_DIR)/canonicalize.tcl

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# typical, for the lane's own views only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export LANE_UTILIZATION = 0.56
export LANE_KEEPOUT = 2
export LANE_STACK_GAP = 0.48
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = $(LANE_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(LANE_KEEPOUT)
export TAPCELL_TCL = $(LANE_DIR)/tapcell.tcl
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement, with the scan chains stitched before the pins are placed
# (SCAN_CHAINS: a clock, its first chain and its number of chains)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk_core 0 4
export SCAN_PIN_SIDE = top
export PRE_IO_PLACEMENT_TCL = $(LANE_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_place.tcl

# settings of the clock tree and later stages, which stamp only those stages
include $(LANE_DIR)/late.mk
