# Repair on the routed database, timed with the routed wires' parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# One extraction read for each corner. A single read_spef leaves the fast
# corner's hold some ps off sign-off's.
define_process_corner -ext_model_index 0 X
proc vxe_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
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

# Routing after the edits starts over from a global route of the whole
# design. An incremental global route in this fresh session, and a full one
# with the untouched nets' wires kept, both left guides that missed pins, and
# detailed routing then broke thousands of nets and crashed (closure top R8).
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
vxe_extract 5_4_repair_before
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
    vxe_route
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {![design_is_routed]} {
        error "Repair: unrouted nets after detailed routing"
    }
    set result $::env(RESULTS_DIR)/5_4_repair_round$round.odb
    orfs_write_db $result
    vxe_extract 5_4_repair_round$round
    vxe_report "after round $round"
    incr rounds
}
puts "Repair: $rounds routed rounds, [file tail $result] handed on"
file copy -force $result $::env(RESULTS_DIR)/5_route.odb
