# ORFS settings of the top from the clock tree on
# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/vxe_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 50 ps, so that the kit update's added wire capacitance
# still finds 40 ps at SS. Repair to zero left the ports' paths into clock
# gates at 22 ps (closure top R8).
export SETUP_SLACK_MARGIN = 50
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl

# final stage
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final.tcl
export SKIP_REPORT_METRICS = 1

# clk_cfg's root delayed to clk_core's mean register arrival
export VXE_CTS_BALANCE = clk_cfg clk_core BUFx4_ASAP7_75t_L

# lane clock pins 42 ps later at FF (71 ps at SS), against the stations
export VXE_LANE_CLOCK_DELAY = vxe_lane clk_core 3 BUFx8_ASAP7_75t_L

# clock buffers no larger than BUFx12, as in the lane
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# port registers brought within 20 ps of their clock's mean, against the
# sign-off limit of 50 ps (5% of the period), by BUFx4 stages, which keep
# the clock-pin slew of a leaf net's early registers well under 60 ps
export VXE_PORT_SKEW = 20 BUFx4_ASAP7_75t_L
