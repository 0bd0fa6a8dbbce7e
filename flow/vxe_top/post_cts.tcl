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

# Port registers near their clock's mean
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival. The tree builder balances gated branches against
# free ones coarsely, and closure run S8 found 135 of 561 port registers
# outside that, the distributor's gated input registers up to 90 ps early.
# Delay cells ahead of the clock pins of the early ones bring them towards
# the mean, a stage at a time (VXE_PORT_SKEW: target in ps, delay cell).
# The test ports are left out: they belong to clk_scan, whose budget is the
# shift mode's tenfold period.
proc vxe_port_registers {clock} {
    set skip {clk_core clk_cfg scan_en test_mode rst_core_n rst_cfg_n}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[lsearch -exact $skip $name] < 0 && ![string match scan_in* $name]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[sta::object_type $pin] ne "Pin"} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc vxe_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            error "post_cts: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $pin $arrival
    }
    return $arrivals
}

if {[info exists ::env(VXE_PORT_SKEW)] && $::env(VXE_PORT_SKEW) ne ""} {
    lassign $::env(VXE_PORT_SKEW) target delay_cell
    set inserted 0
    foreach clock {clk_core clk_cfg} {
        set pins [vxe_port_registers $clock]
        if {[llength $pins] == 0} {
            error "post_cts: no port register of $clock"
        }
        for {set stage 0} {$stage < 8} {incr stage} {
            set arrivals [vxe_arrivals $pins]
            set values {}
            foreach {pin arrival} $arrivals {
                lappend values $arrival
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set early [dict create]
            set late 0
            foreach {pin arrival} $arrivals {
                if {$arrival < $mean - $target} {
                    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
                } elseif {$arrival > $mean + $target} {
                    incr late
                }
            }
            puts [format "Port skew: %s, %d port registers, mean %.1f ps, early %.1f ps, late %.1f ps, %d nets early, %d registers late" \
                $clock [llength $pins] $mean [expr {$mean - [tcl::mathfunc::min {*}$values]}] \
                [expr {[tcl::mathfunc::max {*}$values] - $mean}] [dict size $early] $late]
            if {[dict size $early] == 0} {
                break
            }
            foreach net [dict keys $early] {
                set loads [dict get $early $net]
                set x 0.0
                set y 0.0
                foreach pin $loads {
                    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    lassign [$inst getLocation] px py
                    set x [expr {$x + double($px) / $dbu}]
                    set y [expr {$y + double($py) / $dbu}]
                }
                set n [llength $loads]
                set name port_skew_$inserted
                insert_buffer -load_pins $loads -buffer_cell $delay_cell \
                    -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name $name -net_name $name
                incr inserted
            }
            estimate_parasitics -placement
        }
    }
    puts "Port skew: $inserted delay cells of $delay_cell"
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
