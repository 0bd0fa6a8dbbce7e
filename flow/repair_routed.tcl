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

vxe_extract 5_4_repair_before
vxe_report before

# placement before the edits
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [vxe_place $inst]
}

# Slew, capacitance and fanout first, then setup, then hold. Fill comes out
# so that new and resized cells find room.
remove_fillers
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose

# Only new and resized cells may move: the rest are locked while the
# legalizer runs. Unlocked, it shifted some 230 unchanged cells by up to 34 um.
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

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [vxe_place $inst]} {
        incr changed
    }
}
puts "Repair: $changed cells new, moved or resized"

# Routing again from new guides. An incremental global route in this fresh
# session left guides that missed the pins of untouched nets, and detailed
# routing then broke thousands of them and crashed (closure top R8), so every
# signal wire is routed again.
if {$changed > 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt -verbose
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "Repair: unrouted nets after detailed routing"
}

vxe_extract 5_4_repair_after
vxe_report after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
