# ORFS configuration of the top, with the lanes as placed abstracts
TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)
LANE_ABSTRACT ?= $(PROJECT_ROOT)/build/vxe_lane/abstract
LANE_GDS ?= $(PROJECT_ROOT)/build/vxe_lane/abstract/vxe_lane.gds

export PLATFORM = asap7
export DESIGN_NAME = vxe_top
export DESIGN_NICKNAME = vxe_top

# Synthesis takes the lane as a black box from its RTL, so the netlist needs
# no lane views. They enter from the floorplan on, through the LEF and the
# corner lists. The lane's RTL is read along and names the SRAM, whose
# Liberty must therefore be known.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_ROOT)/designs/vxe_top.json))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vxe_lane
export SDC_FILE = $(PROJECT_ROOT)/constraints/vxe_top.sdc
export VXE_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(LANE_ABSTRACT)/vxe_lane.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS = $(LANE_GDS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/vxe_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_ABSTRACT)/vxe_lane_fast.lib

# floorplan
export TOP_CHANNEL = 10
export TOP_SPINE = 25
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# routing layers, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5 M7

# placement, with the scan chains stitched before the pins are placed
# (SCAN_CHAINS: a clock, its first chain and its number of chains)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk_core 32 3 clk_cfg 35 1
export SCAN_PIN_SIDE = bottom
export SCAN_BY_GATE = 1
export PRE_IO_PLACEMENT_TCL = $(TOP_DIR)/pins.tcl
export PLACE_DENSITY = 0.40
# With the scan chains in, timing-driven placement diverged (GPL-0305) here,
# with and without routability mode, while plain placement converges. The
# top's paths are short and keep over 100 ps of setup slack without it.
export GPL_TIMING_DRIVEN = 0
# Routability mode diverged the same way on the closure top R10 after it had
# inflated cells by 0.6%; the top's global route has no overflow and uses a
# sixth of its tracks without it.
export GPL_ROUTABILITY_DRIVEN = 0
# Plain placement stalls near an overflow of 0.21 here and then diverges:
# R12's reverted to its snapshot at 0.224 (GPL-0999), and the clean-checkout
# run's, on its own lane views, climbed from 0.217 back to 0.99 and stopped
# on an invalid step (GPL-0305). It ends at 0.25 instead, before that
# region; detailed placement legalizes the rest (runs/release.rst). The
# argument reaches the placement before pin placement as well.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.25
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_buffers.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/pre_resize.tcl
export VXE_MAX_WIRE_LENGTH = 100
# Registers of the core clock more than 20 um outside the spine move to its
# edge before sizing, so that the clock tree covers the spine alone
# (pre_resize.tcl; runs/release.rst).
export VXE_SPINE_CLOCK = clk_core
export VXE_SPINE_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_place.tcl

# Repair aims at the slew limit itself, and legalization then left some 200
# scan enable pins 1 to 3 ps over it, so it aims 10% lower.
export SLEW_MARGIN = 10

# settings of the clock tree and later stages, which stamp only those stages
include $(TOP_DIR)/late.mk
