# Clarence-VXE lane constraints, in ps and fF

# mode func or shift, and the flow's own without SIGNOFF_MODE
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    set clock clk_scan
    create_clock -name clk_scan -period 10000 [get_ports clk_core]
} else {
    set clock clk_core
    create_clock -name clk_core -period 1000 [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test
# scan_en is held low in use. In shift it stays free, so its buffered net to
# the scan enables and clock gates is timed against clk_scan. The flow leaves
# it free at the functional clock too, because repair skips a constant net and
# would leave scan_en unbuffered with no hold fix.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# electrical
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]

# The lane's timing views are written without a driving cell, which the
# model would otherwise count into every arc.
if {![info exists ::env(VXE_ABSTRACT)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# port budgets
# The top drives every lane input from a flop and captures every output in a
# flop, over a short wire from the spine. It keeps 45% of the cycle on each
# side, and the lane's own port flops take the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set period [get_property [get_clocks $clock] period]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
