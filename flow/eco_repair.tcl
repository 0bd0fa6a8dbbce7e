# Repair on the routed database, timed with the routed wires' parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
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
    puts "ECO $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

vxe_extract 5_4_eco_before
vxe_report before

# placement and connections before the edits
proc vxe_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [vxe_pins $net]
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Slew and capacitance first, then setup, then hold. Fill comes out so that
# new and resized cells find room.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [vxe_pins $net]
    set changed [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "ECO: [dict size $moved] cells new, moved or resized; $rerouted nets lose their wires here, $unrouted nets to route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "ECO: unrouted nets after detailed routing"
}

vxe_extract 5_4_eco_after
vxe_report after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
