# Hold buffers of the top by path class
if {![info exists ::env(HOLD_ODB)] || $::env(HOLD_ODB) eq ""} {
    puts stderr "hold_classes: HOLD_ODB is not set"
    exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# cell kinds
proc kind {inst} {
    global kinds
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists kinds($name)]} {
        switch -regexp -- $name {
            {^vxe_lane$} { set kinds($name) lane }
            {^(DFF|SDF)} { set kinds($name) flop }
            {^ICG} { set kinds($name) gate }
            {^TIE} { set kinds($name) tie }
            default {
                if {[$master isBlock] || [$master isSequential]} {
                    error "hold_classes: no kind for master $name"
                }
                set kinds($name) logic
            }
        }
    }
    return $kinds($name)
}

proc unit {name} {
    return [lindex [split $name /] 0]
}

proc signal_iterms {inst io} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq $io} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# clock domains, by the clock port whose tree reaches the clock pin
set domain [dict create]
foreach port {clk_core clk_cfg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts stderr "hold_classes: no port $port"
        exit 1
    }
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            switch [kind $inst] {
                lane - flop {
                    if {$pin in {CLK clk_core}} {
                        dict lappend domain [$inst getName] $port
                    }
                }
                gate {
                    if {$pin eq "CLK"} {
                        dict lappend domain [$inst getName] $port
                        foreach out [signal_iterms $inst OUTPUT] {
                            lappend queue [$out getNet]
                        }
                    }
                }
                logic {
                    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                        foreach out [signal_iterms $inst OUTPUT] {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
        }
    }
}

proc domain_of {inst} {
    global domain
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        return none
    }
    set ports [lsort -unique [dict get $domain $name]]
    if {[llength $ports] != 1} {
        return [join $ports +]
    }
    return $ports
}

# Startpoints behind a net, through any logic: {kind domain unit} triples
proc starts {net} {
    global start_memo
    set name [$net getName]
    if {[info exists start_memo($name)]} {
        return $start_memo($name)
    }
    set start_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set port [$bterm getName]
        if {[string match scan_in* $port]} {
            lappend found [list scan_in - port]
        } elseif {$port eq "scan_en"} {
            lappend found [list scan_en - port]
        } else {
            lappend found [list input - port]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
            flop - gate {
                lappend found [list flop [domain_of $inst] [unit [$inst getName]]]
            }
            lane {
                lappend found [list lane [domain_of $inst] [$inst getName]]
            }
            logic {
                foreach input [signal_iterms $inst INPUT] {
                    lappend found {*}[starts [$input getNet]]
                }
            }
        }
    }
    set start_memo($name) [lsort -unique $found]
    return $start_memo($name)
}

# Endpoints ahead of a net: {kind domain unit pin-kind pin}
proc ends {net} {
    global end_memo
    set name [$net getName]
    if {[info exists end_memo($name)]} {
        return $end_memo($name)
    }
    set end_memo($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set port [$bterm getName]
            set pin_kind [expr {[string match scan_out* $port] ? "scan_out" : "output"}]
            lappend found [list port - port $pin_kind $port]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set full [$inst getName]/$pin
        switch [kind $inst] {
            flop - gate {
                lappend found [list flop [domain_of $inst] [unit [$inst getName]] $pin $full]
            }
            lane {
                set pin_kind [expr {[string match scan_* $pin] ? $pin : "data"}]
                lappend found [list lane [domain_of $inst] [$inst getName] [regsub {\[.*} $pin_kind {}] $full]
            }
            logic {
                foreach output [signal_iterms $inst OUTPUT] {
                    lappend found {*}[ends [$output getNet]]
                }
            }
        }
    }
    set end_memo($name) [lsort -unique $found]
    return $end_memo($name)
}

# class of one start and one end
proc path_class {start end} {
    lassign $start start_kind start_domain
    lassign $end end_kind end_domain - end_pin
    if {$start_kind in {scan_in scan_en}} {
        return "$start_kind port"
    }
    if {$end_pin eq "scan_out"} {
        return "scan_out port"
    }
    if {$start_kind eq "input"} {
        return "input port"
    }
    if {$end_kind eq "port"} {
        return "output port"
    }
    if {$start_domain ni {clk_core clk_cfg} || $end_domain ni {clk_core clk_cfg}} {
        return ""
    }
    if {$start_domain ne $end_domain} {
        return "$start_domain -> $end_domain"
    }
    if {$start_kind eq "lane" && $end_kind eq "lane"} {
        return "lane -> lane"
    }
    if {$end_kind eq "lane"} {
        return "top flop -> lane"
    }
    if {$start_kind eq "lane"} {
        return "lane -> top flop"
    }
    if {$end_pin eq "SI"} {
        return "top flop -> top flop, scan hop"
    }
    return "top flop -> top flop, data"
}

# hold buffers, as repair_timing names them
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
puts "Hold buffers in [file tail $::env(HOLD_ODB)]: [llength $buffers]"

# The buffer's own net is walked both ways, so a chain of hold buffers and
# the logic around it share one set of startpoints and endpoints. A buffer
# ahead of a fanout or behind a gate can serve several classes: it counts as
# shared in each of them, and once in the total.
set failed 0
set alone 0
set shared 0
set buffer_count [dict create]
set endpoints [dict create]
set list_file ""
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    set list_file [open $::env(HOLD_LIST) w]
}
foreach inst $buffers {
    set name [$inst getName]
    set inputs [signal_iterms $inst INPUT]
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        puts stderr "hold_classes: $name is not a buffer"
        incr failed
        continue
    }
    set start_list [starts [[lindex $inputs 0] getNet]]
    set end_list [ends [[lindex $outputs 0] getNet]]
    if {[llength $start_list] == 0 || [llength $end_list] == 0} {
        puts stderr "hold_classes: $name has [llength $start_list] startpoints and [llength $end_list] endpoints"
        incr failed
        continue
    }
    set served [dict create]
    set unclassed 0
    foreach start $start_list {
        foreach end $end_list {
            set class [path_class $start $end]
            if {$class eq ""} {
                puts stderr "hold_classes: $name, no class from {$start} to {$end}"
                incr unclassed
                continue
            }
            set pair "[lindex $start 2] -> [lindex $end 2]"
            dict set served [list class $class] 1
            dict set served [list pair $class $pair] 1
            dict set endpoints [list class $class] [lindex $end 4] 1
            dict set endpoints [list pair $class $pair] [lindex $end 4] 1
        }
    }
    if {$unclassed > 0} {
        incr failed
        continue
    }
    set classes {}
    foreach key [dict keys $served] {
        if {[lindex $key 0] eq "class"} {
            lappend classes [lindex $key 1]
        }
    }
    set classes [lsort $classes]
    set role [expr {[llength $classes] == 1 ? "alone" : "shared"}]
    incr $role
    foreach key [dict keys $served] {
        dict update buffer_count $key counts {
            dict incr counts $role
        }
    }
    if {$list_file ne ""} {
        puts $list_file [join [list $name [join $classes " + "] [join [lmap end $end_list {lindex $end 4}] " "]] \t]
    }
}
if {$list_file ne ""} {
    close $list_file
}
if {$failed > 0} {
    puts stderr "hold_classes: $failed hold buffers without a class"
    exit 1
}
if {$alone + $shared != [llength $buffers]} {
    puts stderr "hold_classes: [expr {$alone + $shared}] of [llength $buffers] hold buffers classified"
    exit 1
}

# tables
proc row {key counts} {
    global endpoints
    set alone [expr {[dict exists $counts alone] ? [dict get $counts alone] : 0}]
    set shared [expr {[dict exists $counts shared] ? [dict get $counts shared] : 0}]
    return [list $alone $shared [dict size [dict get $endpoints $key]]]
}

puts [format "%-32s %8s %8s %9s" class alone shared endpoints]
foreach key [lsort [dict keys $buffer_count]] {
    lassign $key kind class
    if {$kind eq "class"} {
        puts [format "%-32s %8d %8d %9d" $class {*}[row $key [dict get $buffer_count $key]]]
    }
}
puts [format "%-32s %8d %8d" total $alone $shared]

puts ""
puts [format "%-32s %-28s %8s %8s %9s" class "unit pair" alone shared endpoints]
foreach key [lsort [dict keys $buffer_count]] {
    lassign $key kind class pair
    if {$kind eq "pair"} {
        puts [format "%-32s %-28s %8d %8d %9d" $class $pair {*}[row $key [dict get $buffer_count $key]]]
    }
}
exit 0
