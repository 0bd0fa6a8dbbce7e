# Repair on the routed database, timed with the routed wires' parasitics
set ::vxe_flow [file dirname [file normalize [info script]]]
source $::vxe_flow/route_held.tcl
source $::vxe_flow/routed_eco.tcl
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
    vxe_port_budgets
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




# The changed nets are routed with every other net held. Where a new or moved
# cell's pins lie under held wires, the router cannot clear its markers (R12's
# repair in X6 kept 9 M2 shorts through 19 iterations; E4's first round 7), so
# a pass is cut at ten iterations, and the held nets that the markers name
# lose their wires and are routed in the next pass with the changed ones, in
# their stored guides. A second detailed route in one session stops on stored
# guides (DRT-0218), so the passes after the first run in sessions of their
# own, each on the database that the one before wrote, and the last of them
# also places the fill. Returns the database so written, or nothing when the
# first pass ended clean in this session.
proc vxe_route_changed {report round} {
    set hold [vxe_hold]
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
    vxe_release $hold
    lassign [vxe_marker_nets $report] markers loose
    puts "Repair: changed route pass 1 left $markers markers, [llength $loose] held nets in them"
    if {$markers == 0 || [llength $loose] == 0} {
        return ""
    }
    set source 5_4_repair_round${round}_pass1
    orfs_write_db $::env(RESULTS_DIR)/$source.odb
    for {set pass 2} {$pass <= 3} {incr pass} {
        set target 5_4_repair_round${round}_pass$pass
        set script $::env(RESULTS_DIR)/$target.tcl
        set f [open $script w]
        puts $f "source \$::env(SCRIPTS_DIR)/load.tcl"
        puts $f "load_design $source.odb 5_route.sdc"
        puts $f "source \$::env(FASTROUTE_TCL)"
        puts $f "source $::vxe_flow/route_held.tcl"
        puts $f "set block \[ord::get_db_block\]"
        puts $f "foreach name [list [lmap net $loose {$net getName}]] {"
        puts $f "    set wire \[\[\$block findNet \$name\] getWire\]"
        puts $f "    if {\$wire ne \"NULL\"} {odb::dbWire_destroy \$wire}"
        puts $f "}"
        puts $f "set hold \[vxe_hold\]"
        puts $f "detailed_route -output_drc $report -verbose 1 -droute_end_iter 10"
        puts $f "vxe_release \$hold"
        puts $f "write_db $::env(RESULTS_DIR)/$target.odb"
        puts $f "filler_placement [list $::env(FILL_CELLS)]"
        puts $f "global_connect"
        puts $f "check_placement -verbose"
        puts $f "write_db $::env(RESULTS_DIR)/${target}_filled.odb"
        close $f
        exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
            >@ stdout 2>@ stderr
        # the nets are looked up in this session's database, whose netlist
        # is the same
        lassign [vxe_marker_nets $report] markers loose
        puts "Repair: changed route pass $pass, in a session of its own, left $markers markers,\
            [llength $loose] nets in them"
        set source $target
        if {$markers == 0 || [llength $loose] == 0} {
            break
        }
    }
    return $::env(RESULTS_DIR)/${source}_filled.odb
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
    if {($round > 1 || $::env(REPAIR_ROUTE) eq "changed") && [vxe_clean]} {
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
        set apart [vxe_route_changed $::env(REPORTS_DIR)/5_4_repair_drc.rpt $round]
        if {$apart ne ""} {
            # This session's database lacks the wires routed apart, so the
            # round is the stage's last; make runs the stage again for more.
            set result $apart
            vxe_extract 5_4_repair_round$round $result
            vxe_report "after round $round"
            incr rounds
            puts "Repair: round $round routed in sessions of their own; no further round in this session"
            break
        }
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
    if {$::env(REPAIR_ROUTE) eq "changed"} {
        # A second detailed route in this session would stop on stored
        # guides (DRT-0218); make runs the stage again for another round.
        break
    }
}
puts "Repair: $rounds routed rounds, [file tail $result] handed on"
if {[file normalize $result] ne [file normalize $::env(RESULTS_DIR)/5_route.odb]} {
    file copy -force $result $::env(RESULTS_DIR)/5_route.odb
}
