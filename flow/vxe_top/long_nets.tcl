# Not in the make chain. This stage ran once, on R12's repaired top (R13,
# runs/closure-4.rst), with LONG_SOURCE=5_4_repaired (a copy of the repair's
# 5_route.odb), LONG_SLEW_MARGIN=20 and LONG_CLOCK_SLEW=64: its slew misses
# fell from 26 to 15, but its full route moved a clock leaf to 75 ps and left
# a hold miss, so the frozen top stays R12 and the stage is kept as the record
# of that attempt. The long nets did not go round the lanes along the die's
# edge as assumed below, but through the lanes' own 2.16 um edge ring, which
# their abstract leaves open on M2 and M3.
#
# The top's long nets after its routed repair, sized on their extracted wires.
#
# The routed repair times the level on its extraction, which has no
# parasitics for the nets that the repair itself makes (EST-0027: a wire load
# model, which on this kit is no wire at all). A repeater that it puts on a
# net between lanes can only stand in a channel, about one lane width
# (120 um) from the next, and it was sized as if it drove no wire: after the
# repair's second route, R12 had 26 pins over the 250 ps slew limit, each the
# input of such a repeater, up to 546 ps, with the same count after each
# round. This stage reads the extraction of the repaired top, in which those
# nets have their routed wires, and steps the driver of each net whose load
# or driver pin is within LONG_SLEW_MARGIN percent of the limit up to the
# next drive of its own kind and Vt, until none is left or no larger drive
# exists. No cell is added. The grown cells are then legalized with every
# other cell locked, and the top is routed again as in the repair stage.
#
# The worst of those nets ran from one channel to the next not over the lane
# between them on M7 but around it, down the channel on M3 and along the
# 2.16 um strip between the lane and the die's edge on M2 (R12: 230 um of M2
# and M3 for 129 um between the repeaters, 7.2 kOhm), where no sizing helps.
# The strips hold no cell and no pin, so the route below sees them blocked on
# the layers that the lanes block, for as far as a lane runs beside them, and
# such a net goes over the lane. The blockages are taken out again after
# detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LONG_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
proc vxe_long_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc vxe_long_report {label} {
    puts "Long nets $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

# Pins over the slew limit, read from the tool's own report. A line that
# names a violation but does not parse stops the stage.
proc vxe_long_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match "*VIOLATED*" $line]} {
            error "Long nets: unparsed report line: $line"
        }
    }
    return $pins
}

# Register clock pins over LONG_CLOCK_SLEW ps at the slow corner, the pins
# that sign-off's clock slew bound holds; the tree's own buffers stay as
# they are, so that its balance stands. The tool's report leaves out a
# -clock_path limit, so the pins are read one by one.
proc vxe_long_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq {}} {
                error "Long nets: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            if {[get_property $pin is_register_clock] && [get_property $pin slew_max] > $::env(LONG_CLOCK_SLEW)} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

# ASAP7 names a cell KIND x DRIVE [f] _ASAP7_75t_ VT, with xp5 for half a
# drive. The next drive up of the same kind and Vt, not on the do-not-use
# list, or nothing.
proc vxe_drive {name} {
    if {![regexp {^(.*)x(p?)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> kind point number fast vt]} {
        return {}
    }
    set drive [expr {$point eq "p" ? "0.$number" : $number}]
    return [list $kind $drive $fast $vt]
}

proc vxe_next_drive {name} {
    set own [vxe_drive $name]
    if {$own eq {}} {
        return {}
    }
    lassign $own kind drive fast vt
    set best {}
    set best_drive 0
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
        set candidate [get_name $cell]
        set other [vxe_drive $candidate]
        if {$other eq {} || [lindex $other 0] ne $kind} {
            continue
        }
        set used 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set used 1
            }
        }
        set other_drive [lindex $other 1]
        if {!$used && $other_drive > $drive && ($best eq {} || $other_drive < $best_drive)} {
            set best $candidate
            set best_drive $other_drive
        }
    }
    return $best
}

# Blockages on M1 to M6 over each strip between a lane and the die's edge
# narrower than 5 um, for the lane's length along it. Stops if a cell, or a
# pin on one of those layers, lies in one; pins above M6 are left alone.
proc vxe_long_strips {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set gap 5000
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$y0 - [$die yMin] < $gap} { lappend boxes [list $x0 [$die yMin] $x1 $y0] }
        if {[$die yMax] - $y1 < $gap} { lappend boxes [list $x0 $y1 $x1 [$die yMax]] }
        if {$x0 - [$die xMin] < $gap} { lappend boxes [list [$die xMin] $y0 $x0 $y1] }
        if {[$die xMax] - $x1 < $gap} { lappend boxes [list $x1 $y0 [$die xMax] $y1] }
    }
    foreach strip $boxes {
        lassign $strip x0 y0 x1 y1
        foreach inst [$block getInsts] {
            set b [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
                error "Long nets: cell [$inst getName] in the strip $strip"
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach b [$bpin getBoxes] {
                    if {[lsearch {M1 M2 M3 M4 M5 M6} [[$b getTechLayer] getName]] >= 0
                        && [$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
                        error "Long nets: pin [$bterm getName] in the strip $strip"
                    }
                }
            }
        }
    }
    set made {}
    foreach strip $boxes {
        foreach name {M1 M2 M3 M4 M5 M6} {
            lappend made [odb::dbObstruction_create $block [$tech findLayer $name] {*}$strip]
        }
    }
    puts "Long nets: [llength $boxes] strips beside the lanes blocked on M1 to M6"
    return $made
}

vxe_long_extract 5_5_long_before
vxe_long_report before

# One kind of net, data or clock: the driver of each net with a pin in the
# report is stepped up one drive, for at most eight passes.
proc vxe_long_step {kind} {
    global resized
    set left {}
    for {set pass 1} {$pass <= 8} {incr pass} {
        set stepped 0
        set left {}
        set seen [dict create]
        if {$kind eq "clock"} {
            set pins [vxe_long_clock_pins]
        } else {
            set pins [vxe_long_violators]
        }
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq {}} {
                set pin [get_ports -quiet $name]
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq {}} {
                lappend left "$name (no net)"
                continue
            }
            set dbnet [sta::sta_to_db_net $net]
            if {$dbnet eq "NULL" || ([$dbnet getSigType] eq "CLOCK") != ($kind eq "clock")} {
                continue
            }
            set driver {}
            foreach term [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set driver [get_cells -of_objects $term]
            }
            if {$driver eq {}} {
                lappend left "$name (driven by a port)"
                continue
            }
            set inst [sta::sta_to_db_inst $driver]
            if {$inst eq "NULL"} {
                lappend left "$name (driver [get_full_name $driver] not in the database)"
                continue
            }
            set inst_name [$inst getName]
            if {[dict exists $seen $inst_name]} {
                continue
            }
            dict set seen $inst_name 1
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
                lappend left "$name (driver $inst_name fixed or a lane)"
                continue
            }
            set master [[$inst getMaster] getName]
            set next [vxe_next_drive $master]
            if {$next eq {}} {
                lappend left "$name (driver $inst_name $master at its largest drive)"
                continue
            }
            replace_cell $driver $next
            if {![dict exists $resized $inst_name]} {
                dict set resized $inst_name $master
            }
            incr stepped
        }
        puts "Long nets $kind pass $pass: [llength $pins] pins in the report, $stepped drivers stepped up"
        if {$stepped == 0} {
            break
        }
    }
    foreach item $left {
        puts "Long nets: $kind not mended: $item"
    }
}

# Data nets against the limit less the margin.
set limit 250.0
set resized [dict create]
set_max_transition [expr {$limit * (1.0 - $::env(LONG_SLEW_MARGIN) / 100.0)}] [current_design]
vxe_long_step data
set_max_transition $limit [current_design]

# Clock nets. Sign-off holds clock pins to 60 ps at the typical corner, which
# this stage does not load; the slow corner reads higher (R12: the one pin
# over, u_station3/point_data_out[78]'s clock pin, 60.3 ps at TT, reads
# 68.2 ps at SS, 1.13 times as much). Each clock net with a pin over
# LONG_CLOCK_SLEW ps at the slow corner gets its driver stepped up. (The
# property reads in the constraints' unit, ps.)
vxe_long_step clock

dict for {name master} $resized {
    puts "Long nets: $name $master -> [[[$block findInst $name] getMaster] getName]"
}
set_max_transition $limit [current_design]
vxe_long_report "sized, on the old wires"

set result $::env(RESULTS_DIR)/$::env(LONG_SOURCE).odb
if {[dict size $resized] > 0} {
    # the grown cells find room; every other cell stays where it is
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # routed again from a full global route, as in the repair stage
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set strips [vxe_long_strips]
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_long_nets.rpt -verbose
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_long_nets_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
    foreach obstruction $strips {
        odb::dbObstruction_destroy $obstruction
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "Long nets: unrouted nets after detailed routing"
    }
    set result $::env(RESULTS_DIR)/5_5_long_nets.odb
    orfs_write_db $result
    vxe_long_extract 5_5_long_after
    vxe_long_report after
}
puts "Long nets: [dict size $resized] drivers resized, [file tail $result] handed on"
file copy -force $result $::env(RESULTS_DIR)/5_route.odb
