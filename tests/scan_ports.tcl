# Scan port reach on a final database, for the false paths from scan_in and
# to scan_out in the functional mode: every load of a scan input, through
# buffers and inverters, must be the SI pin of a scan flop whose SE follows
# scan_en without inversion, or a lane's scan_in pin at the top; and every
# scan output, back through buffers and inverters, must be driven by a scan
# flop's output or a lane's scan_out pin, so that no functional output rides
# on it.
read_db $::env(SCAN_PORTS_ODB)
set block [ord::get_db_block]

proc load_pins {net polarity} {
    set loads {}
    set todo [list [list $net $polarity]]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set todo [lassign $todo item]
        lassign $item net polarity
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set flip [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [list [$output getNet] [expr {$polarity ^ $flip}]]
                    }
                }
            } else {
                lappend loads [list $iterm $polarity]
            }
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set failures {}
set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
    puts "scan_ports: no port scan_en"
    exit 1
}
set enabled [dict create]
foreach load [load_pins [$enable getNet] 0] {
    lassign $load iterm polarity
    dict set enabled [pin_name $iterm] $polarity
}

# Fault mode: the first scan flop behind the chosen input takes that input on
# its D pin too, as if a scan input fed the logic.
set broken ""
if {[info exists ::env(SCAN_PORTS_BREAK)] && $::env(SCAN_PORTS_BREAK) ne ""} {
    set broken $::env(SCAN_PORTS_BREAK)
    foreach load [load_pins [[$block findBTerm $broken] getNet] 0] {
        set iterm [lindex $load 0]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set data [[$iterm getInst] findITerm D]
            $data disconnect
            $data connect [$iterm getNet]
            puts "scan_ports: D of [[$iterm getInst] getName] joined to $broken"
            break
        }
    }
}

proc driver_pin {net} {
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

# Fault mode for the outputs: the buffer or inverter nearest the chosen scan
# output takes a functional gate's output instead of the chain's end.
set broken_out ""
if {[info exists ::env(SCAN_PORTS_BREAK_OUT)] && $::env(SCAN_PORTS_BREAK_OUT) ne ""} {
    set broken_out $::env(SCAN_PORTS_BREAK_OUT)
    set gate_net ""
    foreach inst [$block getInsts] {
        if {[string match NAND2* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set gate_net [$output getNet]
                }
            }
            if {$gate_net ne ""} {
                break
            }
        }
    }
    set net [[$block findBTerm $broken_out] getNet]
    set stage ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set stage [$iterm getInst]
        }
    }
    if {$stage eq "" || $gate_net eq "" || ![regexp {^(BUF|INV)} [[$stage getMaster] getName]]} {
        puts "scan_ports: no buffer ahead of $broken_out to break"
        exit 1
    }
    foreach input [$stage getITerms] {
        if {[$input isInputSignal]} {
            $input disconnect
            $input connect $gate_net
            puts "scan_ports: [$stage getName] on $broken_out joined to [$gate_net getName]"
        }
    }
}

set ports 0
set flops 0
set lanes 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    incr ports
    set loads [load_pins [$bterm getNet] 0]
    if {[llength $loads] == 0} {
        lappend failures "[$bterm getName] drives nothing"
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] && [string match {scan_in*} $pin]} {
            set enable_pin "[$inst getName]/scan_en"
            if {![dict exists $enabled $enable_pin] || [dict get $enabled $enable_pin] != 0} {
                lappend failures "[$bterm getName] reaches [pin_name $iterm], whose scan_en does not follow scan_en"
            }
            incr lanes
        } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
            set enable_pin "[$inst getName]/SE"
            if {![dict exists $enabled $enable_pin] || [dict get $enabled $enable_pin] != 0} {
                lappend failures "[$bterm getName] reaches [pin_name $iterm], whose SE does not follow scan_en"
            }
            incr flops
        } else {
            lappend failures "[$bterm getName] reaches [pin_name $iterm]"
        }
    }
}
if {$ports == 0} {
    lappend failures "no scan_in port"
}

set outputs 0
set out_flops 0
set out_lanes 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
        continue
    }
    incr outputs
    set driver [driver_pin [$bterm getNet]]
    if {$driver eq ""} {
        lappend failures "[$bterm getName] has no driver"
        continue
    }
    set master [[$driver getInst] getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock] && [string match {scan_out*} $pin]} {
        incr out_lanes
    } elseif {[string match SDFH* [$master getName]] && [regexp {^QN?$} $pin]} {
        incr out_flops
    } else {
        lappend failures "[$bterm getName] is driven by [pin_name $driver]"
    }
}
if {$outputs == 0} {
    lappend failures "no scan_out port"
}

puts "scan_ports: $ports scan inputs reach $flops SI pins and $lanes lane scan inputs"
puts "scan_ports: $outputs scan outputs come from $out_flops scan flops and $out_lanes lane scan outputs"
foreach failure $failures {
    puts "scan_ports: $failure"
}
if {[llength $failures] > 0} {
    puts "scan_ports: FAIL"
    exit 1
}
puts "scan_ports: PASS"
