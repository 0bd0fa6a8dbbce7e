# Scan chains by location, after the placement without pins
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# One leg of a chain: bands across the long axis, walked from the given end,
# each band crossed the other way from the one before.
proc leg {flops long short from_high band} {
    set keyed {}
    foreach flop $flops {
        set along [lindex $flop [expr {$long + 1}]]
        set across [lindex $flop [expr {$short + 1}]]
        set slot [expr {int(floor(($from_high ? -$along : $along) / $band))}]
        lappend keyed [list $slot [expr {$slot % 2 ? -$across : $across}] [lindex $flop 0]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# A chain runs out along one half of its strip and back along the other, so
# that both of its ends lie at the end of the strip nearer the scan pins.
proc chain_order {flops anchor} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set extent_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set extent_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent_x >= $extent_y} {
        lassign {0 1} long short
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
    } else {
        lassign {1 0} long short
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
    }
    set target [lindex $anchor $long]
    set start_high [expr {abs($high - $target) < abs($target - $low)}]

    set sorted [lsort -real -index [expr {$short + 1}] $flops]
    set half [expr {[llength $sorted] / 2}]
    set outward [lrange $sorted 0 [expr {$half - 1}]]
    set homeward [lrange $sorted $half end]

    # Bands of sqrt(3 A / n) keep the steps within and between bands alike.
    set area [expr {max($extent_x, 1.0) * max($extent_y, 1.0) / 2}]
    set band [expr {sqrt(3.0 * $area / max($half, 1))}]
    return [concat [leg $outward $long $short $start_high $band] [lreverse [leg $homeward $long $short $start_high $band]]]
}

# scan flops by clock port, with their locations
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
set anchor [list [expr {($die_lx + $die_ux) / 2}] [dict get [list top $die_uy bottom $die_ly] $::env(SCAN_PIN_SIDE)]]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The clock gate behind a flop, or its clock port where none is
proc clock_group {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return [clock_port $net]
}

# With SCAN_BY_GATE set, a chain visits the flops of one clock gate before it
# moves on to the next gate's, each group in the chain's own order. At the
# top, a third of the hops by location alone joined flops under different
# gates, whose branches are skewed against each other, and four in five of
# those needed hold buffers (closure top R8).
proc by_gate {order} {
    set groups [dict create]
    foreach flop $order {
        dict lappend groups [clock_group [[$flop findITerm CLK] getNet]] $flop
    }
    return [concat {*}[dict values $groups]]
}

# chains of equal length, in strips from west to east
set chains {}
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    dict unset domains $clock
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set begin [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set order [chain_order [lrange $flops $begin $end] $anchor]
        if {[info exists ::env(SCAN_BY_GATE)] && $::env(SCAN_BY_GATE)} {
            set order [by_gate $order]
        }
        dict set chains [expr {$first + $chain}] $order
    }
}
if {[dict size $domains]} {
    error "scan flops on no chain, clocked by [dict keys $domains]"
}

# The output port hangs on the last flop's QN net, so that net must not
# carry a port already. Such a flop swaps places with the nearest one before
# it that qualifies.
proc free_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $order $index] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            set last [lindex $order end]
            lset order end [lindex $order $index]
            lset order $index $last
            return $order
        }
    }
    error "no flop of the chain can drive scan_out"
}

# Stitching. SDFH has only QN, so the chain data inverts at every stage.
set old_nets {}
file mkdir $::env(RESULTS_DIR)/scan
dict for {index order} $chains {
    set order [free_end $order]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set stage 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous

        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain${index}_stage$stage]
        }
        set previous [$output getNet]
        incr stage
    }

    # the constant from the RTL gives way to the chain
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lappend old_nets [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    set file [open $::env(RESULTS_DIR)/scan/chain_$index.txt w]
    puts $file "# scan_in\[$index\] to scan_out\[$index\], [llength $order] flops, each inverting (QN to SI)"
    foreach flop $order {
        puts $file [$flop getName]
    }
    close $file
    puts "Scan chain $index: [llength $order] flops"
}

# The constants that fed the scan inputs and outputs, now without a load,
# are ties and the RTL's buffers behind scan_out.
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loaded} {
        continue
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            error "[$inst getName] drives [$net getName], which the chains left without a load"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "Scan stitch: $removed constant cells removed"
