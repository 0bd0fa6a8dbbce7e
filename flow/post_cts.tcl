# After the clock tree: macros onto the register tree, then repair
set block [ord::get_db_block]

# A leaf of the register tree is a net driven by a tree buffer, loading at
# least one register, whose buffers lead back to the macro's old clock net
# without a clock gate between. Each macro clock pin joins the leaf whose
# driver lies nearest to it, so it is clocked with the registers around it.
proc vxe_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc vxe_reaches {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver [vxe_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc vxe_leaves {block root} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        set driver [vxe_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers > 0 && [vxe_reaches $net $root]} {
            lappend leaves [list $net [$driver getInst]]
        }
    }
    return $leaves
}

if {[info exists ::vxe_macro_clocks] && [llength $::vxe_macro_clocks] > 0} {
    set leaves_of [dict create]
    foreach entry $::vxe_macro_clocks {
        lassign $entry inst_name pin root
        if {![dict exists $leaves_of $root]} {
            dict set leaves_of $root [vxe_leaves $block $root]
        }
        set leaves [dict get $leaves_of $root]
        if {[llength $leaves] == 0} {
            error "post_cts: no register leaf of $root for $inst_name/$pin"
        }
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] ok px py
        set best {}
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf net driver
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($dx - $px) + abs($dy - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        $iterm connect $best
        puts "Clock tree: $inst_name/$pin on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
    }
}

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
