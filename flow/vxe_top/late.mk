# ORFS settings of the top from the clock tree on
# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl

# final stage
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/pre_final.tcl
export SKIP_REPORT_METRICS = 1
