# Top after the clock tree: clk_cfg balanced to clk_core, then repair
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
estimate_parasitics -placement

# Related clocks at one latency
# The tree builder balances each clock alone. At the top, clk_core's registers
# wait for the lanes' insertion delay while clk_cfg's shallow tree reaches its
# registers some 500 ps earlier, and every path between them is timed. A chain
# of buffers at the follower's root brings its mean register arrival up to the
# leader's (VXE_CTS_BALANCE: follower, leader, delay cell).
proc vxe_mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "post_cts: no register of $clock"
    }
    return [expr {$total / $count}]
}

if {[info exists ::env(VXE_CTS_BALANCE)] && $::env(VXE_CTS_BALANCE) ne ""} {
    lassign $::env(VXE_CTS_BALANCE) follower leader delay_cell
    set port [$block findBTerm $follower]
    set port_box [$port getBBox]
    set location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]]
    set gap [expr {[vxe_mean_arrival $leader] - [vxe_mean_arrival $follower]}]
    puts [format "Clock balance: %s %.1f ps behind %s" $follower $gap $leader]
    set stage 0.0
    for {set stages 0} {$stages < 64} {incr stages} {
        if {$gap < $stage / 2} {
            break
        }
        insert_buffer -net [[$port getNet] getName] -buffer_cell $delay_cell -location $location \
            -buffer_name ${follower}_delay_$stages -net_name ${follower}_delay_$stages
        estimate_parasitics -placement
        set previous $gap
        set gap [expr {[vxe_mean_arrival $leader] - [vxe_mean_arrival $follower]}]
        set stage [expr {$previous - $gap}]
    }
    puts [format "Clock balance: %d stages of %s, %s now %.1f ps behind %s" $stages $delay_cell $follower $gap $leader]
}

# Lane clock pins later
# A lane's outputs change its clock-to-output (191 ps at FF, the lane's own
# tree included) after its clock pin, and the stations' gated flops that
# capture them are clocked about as long after that pin, so nearly every lane
# output needed hold buffers (2,220 in closure top R8). Delay cells at each
# lane's clock pin move the lanes later against the stations
# (VXE_LANE_CLOCK_DELAY: lane master, clock pin, stages, delay cell).
if {[info exists ::env(VXE_LANE_CLOCK_DELAY)] && $::env(VXE_LANE_CLOCK_DELAY) ne ""} {
    lassign $::env(VXE_LANE_CLOCK_DELAY) lane_master clock_pin stages delay_cell
    set lanes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} {
            continue
        }
        set pin_box [[$inst findITerm $clock_pin] getBBox]
        set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name [string map {/ _} [$inst getName]]_${clock_pin}_delay_$stage
            insert_buffer -load_pins [get_pins [$inst getName]/$clock_pin] -buffer_cell $delay_cell \
                -location $location -buffer_name $name -net_name $name
        }
        # Repair must neither resize nor remove them. Their supply pins are
        # joined first: a do-not-touch cell is skipped by global_connect, which
        # left the 24 cells of R10 on no supply net.
        global_connect
        foreach delay [$block getInsts] {
            if {[string match "[string map {/ _} [$inst getName]]_${clock_pin}_delay_*" [$delay getName]]} {
                $delay setDoNotTouch 1
            }
        }
        incr lanes
    }
    puts "Lane clock delay: $stages stages of $delay_cell at $lanes lanes"
    estimate_parasitics -placement
}

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again once the tree is final.
read_sdc $::env(VXE_SDC)
estimate_parasitics -placement

# Nearly every scan input needs a hold buffer, since each chain runs QN to SI
# between neighbours on different branches of the tree. With some 7,000 flops
# that passes the default cap of 20% new buffers.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
