# Kit update ECO: the swapped level placed and routed again
# The swapped and split cells' pins no longer meet the frozen wires: RCX then
# wrote 21 nets of the lane with an empty connection section, and the timer
# stopped on them (STA-1670). So the new and grown cells are legalized with
# every other cell locked, every signal net is routed again from a full global
# route, and the kit update's slew, setup and hold misses are repaired on the
# global route's estimate before the detailed route, so that the repair stage
# after it (with extraction) finds little left to do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc vxe_report {label} {
    puts "ECO route $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

proc vxe_place {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc vxe_places {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [vxe_place $inst]
    }
    return $placed
}

# Only new, resized and swapped cells move. A cell is locked if it is PLACED
# and, where a record of the places is given, unchanged since then. The
# legalizer counts a SUGGESTED cell as unplaced (DPL-0003 on 5,121 cells of
# the lane), so the swap's cells become PLACED after the others are locked.
proc vxe_legalize {{placed ""}} {
    set block [ord::get_db_block]
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        set name [$inst getName]
        if {$status eq "PLACED" && ($placed eq ""
                || ([dict exists $placed $name] && [dict get $placed $name] eq [vxe_place $inst]))} {
            lappend locked $inst
        } elseif {$status eq "SUGGESTED"} {
            lappend free $inst
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    foreach inst $free {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

remove_fillers
vxe_legalize
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
vxe_report "global route, before repair"

set placed [vxe_places]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
vxe_legalize $placed
global_route -end_incremental
estimate_parasitics -global_routing
vxe_report "global route, after repair"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "ECO route: unrouted nets after detailed routing"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
puts "ECO route: $::env(ECO_TARGET).odb written"
