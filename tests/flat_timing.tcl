# Flat timing of the top with every lane netlist and its parasitics
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_V)
read_verilog $::env(FLAT_TOP_V)
link_design vxe_top

# the top's parasitics, then each lane's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_LANES) {
    read_spef -path $instance $::env(FLAT_LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Setup and hold at each corner: the requirements time hold at SS as well as
# at FF, and setup is read at FF too. FLAT_BREAK adds a clock uncertainty of
# the longest period for setup and for hold, the fault case, which must fail.
if {[info exists ::env(FLAT_BREAK)] && $::env(FLAT_BREAK) ne ""} {
    set longest 0.0
    foreach clock [all_clocks] {
        set longest [expr {max($longest, [get_property $clock period])}]
    }
    set_clock_uncertainty -setup $longest [all_clocks]
    set_clock_uncertainty -hold $longest [all_clocks]
    puts "FLAT fault case: setup and hold uncertainty $longest, the longest period, on every clock"
}
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 > $out/paths_${mode}_${corner}_${check}.txt
    # sta returns slack in seconds
    set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
    set failing 0
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -slack_max 0] {
        incr failing
    }
    puts [format "FLAT %s %s %s worst %.1f ps total %.1f ps failing %d" $mode $corner $check $worst $total $failing]
}
