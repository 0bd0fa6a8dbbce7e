# ORFS settings of the top from the clock tree on
# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/vxe_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl

# final stage
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final.tcl
export SKIP_REPORT_METRICS = 1

# clk_cfg's root delayed to clk_core's mean register arrival
export VXE_CTS_BALANCE = clk_cfg clk_core BUFx4_ASAP7_75t_L

# clock buffers no larger than BUFx12, as in the lane
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair on the routed database. Its extraction reads the same slews and hold
# slack as sign-off's, so small margins serve; the flow's own hold margin of
# 20 ps there would have buffered some 8,600 endpoints.
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 5
