# Repair on the routed database, timed with the routed wires' parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
if {![info exists ::env(REPAIR_ROUTE)]} {
    set ::env(REPAIR_ROUTE) all
} elseif {$::env(REPAIR_ROUTE) ni {all changed}} {
    error "Repair: REPAIR_ROUTE is all or changed, not $::env(REPAIR_ROUTE)"
}
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# One extraction read for each corner. A single read_spef leaves the fast
# corner's hold some ps off sign-off's.
define_process_corner -ext_model_index 0 X
# Extraction rewrites the routed wires that it reads (see below). Where the
# untouched nets keep their wires (REPAIR_ROUTE changed), it therefore runs in
# a session of its own on the database just written.
proc vxe_extract {name odb} {
    if {$::env(REPAIR_ROUTE) eq "changed"} {
        set script $::env(RESULTS_DIR)/$name.extract.tcl
        set f [open $script w]
        puts $f "read_db $odb"
        puts $f "define_process_corner -ext_model_index 0 X"
        puts $f "extract_parasitics -ext_model_file $::env(RCX_RULES)"
        puts $f "write_spef $::env(RESULTS_DIR)/$name.spef"
        close $f
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
            >@ stdout 2>@ stderr
    } else {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/$name.spef
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc vxe_report {label} {
    puts "Repair $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

proc vxe_place {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# REPAIR_ROUTE chooses how the round's edits are routed.
#   all      Routing starts over from a global route of the whole design. An
#            incremental global route in this fresh session, and a full one
#            with the untouched nets' wires kept, both left guides that missed
#            pins, and detailed routing then broke thousands of nets and
#            crashed (closure top R8).
#   changed  Only the nets on new, moved or resized cells lose their wires.
#            Every other routed signal net is held: it is made special for the
#            detailed route, with its wire's shapes copied into a special
#            wire, so that the router takes it as fixed and routes the changed
#            nets alone; the copies then go and the net is a signal net again
#            with its own wire untouched. The detailed router of this build
#            otherwise routes every signal net again, however small the edit.
proc vxe_route {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -verbose
}

proc vxe_hold {} {
    set block [ord::get_db_block]
    set held {}
    set shapes 0
    set length 0
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        # the copies take the shape type NONE: no ring, stripe or followpin
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $ps]} {
                set shape [odb::dbWirePathShape_shape_get $ps]
                if {[$shape isVia]} {
                    # the via's origin from its placed box and its own box
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set vbox [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$vbox xMin]}] \
                        [expr {[$shape yMin] - [$vbox yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        # The router takes the wires of special nets too, so the net's own
        # wire stays apart until the route is done. The routed database's
        # guides of a held net stop the router (DRT-0218).
        set wire [$net getWire]
        incr length [$wire length]
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire
    }
    # The routed database's access points, kept from its own route, crashed
    # the router as it wrote the new ones back (dbITerm::setAccessPoint,
    # signal 11), so they go and the router finds the changed pins' again.
    set indices [dict create]
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach index [dict keys $indices] {
                        if {$index >= 0} {
                            $mpin clearPinAccess $index
                        }
                    }
                }
            }
        }
    }
    puts "Repair: [expr {[llength $held] / 2}] nets held with $shapes shapes, wire length $length"
    return [list $held $length]
}

proc vxe_release {hold} {
    lassign $hold held length
    set after 0
    foreach {net wire} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "Repair: the router wired the held net [$net getName]"
        }
        $wire attach $net
        incr after [[$net getWire] length]
    }
    if {$after != $length} {
        error "Repair: held nets' wire length $length before the route, $after after"
    }
}

# Held nets that a marker of the router names, from its report: "srcs:" lines
# list the shapes' owners as net:NAME.
proc vxe_marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set markers 0
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set nets $name $net
                }
            }
        }
    }
    close $f
    return [list $markers [dict values $nets]]
}

# The changed nets are routed with every other net held. Where a new or moved
# cell's pins lie under held wires, the router cannot clear its markers (R12's
# repair in X6 kept 9 M2 shorts through 19 iterations), so each pass is cut at
# ten iterations, and the held nets that the markers name lose their wires,
# take a global route and are routed in the next pass with the changed ones.
proc vxe_route_changed {report} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set hold [vxe_hold]
        detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
        vxe_release $hold
        lassign [vxe_marker_nets $report] markers loose
        puts "Repair: changed route pass $pass left $markers markers, [llength $loose] held nets in them"
        if {$markers == 0 || [llength $loose] == 0 || $pass == 3} {
            return
        }
        # A plain global route after the round's routed nothing here, and the
        # router then stopped on the nets' missing guides (DRT-0218); named
        # with grt::add_net_to_route, the global route takes these nets alone
        # and leaves the other nets' guides as they are.
        foreach net $loose {
            odb::dbWire_destroy [$net getWire]
            $net clearGuides
            grt::add_net_to_route $net
        }
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_pass$pass.rpt
    }
}

# One round: slew, capacitance and fanout first, then setup, then hold, with
# only new and resized cells free to move, and routing again if anything
# changed. Unlocked, the legalizer shifted some 230 unchanged cells by up to
# 34 um.
proc vxe_round {round} {
    set block [ord::get_db_block]
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [vxe_place $inst]
    }

    # Resizing without a global route in progress crashed in the router's
    # callback (grt::addDirtyNet), so the edits run inside an incremental one,
    # whose guides are then thrown away.
    global_route -start_incremental
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
            && [dict get $placed $name] eq [vxe_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {$::env(REPAIR_ROUTE) eq "changed"} {
        set nets [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $placed $name] || [dict get $placed $name] ne [vxe_place $inst]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Repair round $round: wires of [dict size $nets] nets on changed cells removed"
    }
    global_route -end_incremental

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [vxe_place $inst]} {
            incr changed
        }
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    puts "Repair round $round: $changed cells new, moved or resized, $unrouted nets without wires"
    return [expr {$changed + $unrouted}]
}

proc vxe_clean {} {
    expr {[sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0
        && [sta::max_capacitance_violation_count] == 0 && [sta::worst_slack_cmd max] >= 0}
}

# Extraction rewrites the routed wires it reads (their ends come out at
# default extensions, and sign-off then found some 4,000 corner-spacing
# markers and 148 shapes missing from the GDS on a lane that had not been
# touched). So every round's database is written before it is extracted, and
# the stage hands on the last written one, or its source when nothing changed.
vxe_extract 5_4_repair_before $::env(RESULTS_DIR)/$::env(REPAIR_SOURCE).odb
vxe_report before

# Fill comes out so that new and resized cells find room. A second round
# takes what the new wires of the first left.
set result $::env(RESULTS_DIR)/$::env(REPAIR_SOURCE).odb
set rounds 0
for {set round 1} {$round <= $::env(REPAIR_ROUNDS)} {incr round} {
    if {$round > 1 && [vxe_clean]} {
        break
    }
    remove_fillers
    set edits [vxe_round $round]
    if {$edits == 0} {
        break
    }
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    if {$::env(REPAIR_ROUTE) eq "changed"} {
        vxe_route_changed $::env(REPORTS_DIR)/5_4_repair_drc.rpt
    } else {
        vxe_route
        detailed_route {*}$route_args
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "Repair: unrouted nets after detailed routing"
    }
    set result $::env(RESULTS_DIR)/5_4_repair_round$round.odb
    orfs_write_db $result
    vxe_extract 5_4_repair_round$round $result
    vxe_report "after round $round"
    incr rounds
}
puts "Repair: $rounds routed rounds, [file tail $result] handed on"
file copy -force $result $::env(RESULTS_DIR)/5_route.odb
