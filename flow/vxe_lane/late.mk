# ORFS settings of the lane from the clock tree on
# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
# Hold inside the lane reads some 5 ps worse in flat timing than alone, and
# sign-off's extraction took 7 ps more from the flow's margin.
export HOLD_SLACK_MARGIN = 15
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/vxe_lane/pre_cts.tcl
# macros whose clock pins join the register tree after it is built
export VXE_CTS_DETACH = fakeram_256x64

# final stage; the SRAM has no GDS in the kit (the platform allows fakeram
# cells to be empty)
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final.tcl
export SKIP_REPORT_METRICS = 1

# The tree builder's default BUFx24 stacked some 40 of them beside the 32
# weight-bank clock gates, and detailed routing could not clear the spot.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
