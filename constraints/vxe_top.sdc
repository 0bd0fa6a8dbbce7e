# Clarence-VXE top constraints, in ps and fF

# mode func or shift, and the flow's own without SIGNOFF_MODE
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_cfg}]
    set core_clock clk_scan
    set cfg_clock clk_scan
} else {
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]
    set core_clock clk_core
    set cfg_clock clk_cfg
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$mode ne "shift"} {
    # The integration may skew the two clock pins by up to 20 ps, which adds
    # to the uncertainty of every path between them.
    set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup 50
    set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 28
    set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup 50
    set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 28
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test
# test_mode is static, 0 in use and 1 in scan test. scan_en is held low in
# use and free in shift, where its buffered net is timed against clk_scan.
# The flow leaves scan_en free at the functional clock too, because repair
# skips a constant net and would leave it unbuffered with no hold fix.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # The tester holds both resets high through the shift. With scan_en high
    # every scan flop loads SI, and test_mode routes the reset ports past the
    # synchronizers, so a reset reaches no chain.
    set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]
}

# In the flow's own mode the scan ports get ten cycles of the capturing clock
# for setup, as the shift clock gives them, and keep hold at the same edge.
# scan_en is held at 0 in the functional mode, and the scan ports carry data
# only in shift, where sign-off times them against clk_scan itself.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -end -from [get_ports {scan_en scan_in*}]
    set_multicycle_path -hold 9 -end -from [get_ports {scan_en scan_in*}]
    set_multicycle_path -setup 10 -end -to [get_ports scan_out*]
    set_multicycle_path -hold 9 -end -to [get_ports scan_out*]
}

# electrical
set clock_ports [get_ports {clk_core clk_cfg}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set cfg_outside [at_mean_arrival $cfg_clock]

# point stream
set_input_delay {*}$core_outside -max 450 [get_ports {pts_tdata* pts_tkeep* pts_tlast pts_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {pts_tdata* pts_tkeep* pts_tlast pts_tvalid}]
set_output_delay {*}$core_outside -max 450 [get_ports pts_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pts_tready]

# record stream
set_input_delay {*}$core_outside -max 500 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 500 [get_ports {rec_tdata* rec_tuser* rec_tlast rec_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_tdata* rec_tuser* rec_tlast rec_tvalid}]

# configuration port
set cfg_inputs [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid cfg_irq}]
set_input_delay {*}$cfg_outside -max 800 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
if {$mode eq "flow"} {
    # The shift mode times these inputs against clk_scan's mean arrival over
    # both trees, not clk_cfg's own: closure run S8 read hold -5.4 ps at FF
    # on them in shift, where the flow's mode, repaired, read +2.9 ps. The
    # flow's mode asks for 10 ps more hold on them, so that one repair serves
    # both modes.
    set_input_delay {*}$cfg_outside -min -10 $cfg_inputs
}
set_output_delay {*}$cfg_outside -max 800 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports, 45% of the core cycle outside as on the lane
# Chain 35 holds the configuration domain's flops, so its ports are timed
# against clk_cfg with the same budget.
set scan_budget [expr {0.45 * [get_property [get_clocks $core_clock] period]}]
set cfg_scan_in [get_ports {scan_in[35]}]
set cfg_scan_out [get_ports {scan_out[35]}]
set core_scan_in [delete_from_list [get_ports {scan_en scan_in*}] $cfg_scan_in]
set core_scan_out [delete_from_list [get_ports scan_out*] $cfg_scan_out]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $scan_budget $cfg_scan_in
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_in
set_output_delay {*}$cfg_outside -max $scan_budget $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out
if {$mode eq "func"} {
    # With scan_en held low every scan flop loads D. The scan inputs reach
    # only SI pins, of the top's flops and through the lanes' scan_in pins of
    # theirs (tests/scan_ports.sh), so nothing they carry is captured in use.
    set_false_path -from [get_ports scan_in*]
    # The scan outputs belong to clk_scan (the interface's port table): the
    # tester samples them only in shift, where they are timed against
    # clk_scan. Each is driven only by a chain's last flop or a lane's
    # scan_out pin, through buffers (tests/scan_ports.sh), so no functional
    # output rides on one, and in use nothing samples them.
    set_false_path -to [get_ports scan_out*]
}

# resets, held high in shift
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]
if {$mode ne "shift"} {
    # Both resets assert asynchronously into their synchronizers, so their
    # arrival only needs a bound of one core cycle and has no hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
}
