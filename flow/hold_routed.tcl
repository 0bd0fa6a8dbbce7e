# Hold on the routed, mended database: a scripted ECO stage after the mend
# (flow/mend_routed.tcl) and before the notch patch (flow/patch_notches.tcl).
#
# The mend routes every signal net again, clock nets too, and repairs nothing
# after that route. On E9 it moved the arrivals of lane 2's clock pin and of
# the station 2 registers that feed it: the routed repair had left hold at
# 10.0 ps (its margin), and after the mend the flow read -4.8 ps at the fast
# corner on u_lane2/rc_credit, -0.4 ps on u_lane2/rst_n and u_lane2/pt_valid[1]
# (S18p: the same three, in both modes), with the station register clocked
# 23 ps after the lane's clock pin. This stage
#   1. extracts the source (HOLD_SOURCE.odb) and reads hold at every corner
#      of the flow; where the worst is at least HOLD_MARGIN (ps) it hands the
#      source on unchanged;
#   2. otherwise repairs hold to HOLD_MARGIN (repair_timing -hold) inside an
#      incremental global route (resizing outside one crashed in
#      grt::addDirtyNet, flow/repair_routed.tcl), legalizes the new cells with
#      every other cell locked, and routes the nets of the new and moved cells
#      with every other net held (flow/route_held.tcl);
#   3. runs the router's full rule check and routes the nets that its markers
#      name again, every other net held, up to HOLD_PASSES checks;
#   4. extracts the result, reads its timing and writes 5_route.odb.
set ::vxe_flow [file dirname [file normalize [info script]]]
source $::vxe_flow/route_held.tcl
source $::vxe_flow/routed_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {HOLD_SOURCE HOLD_MARGIN HOLD_PASSES} {
    if {![info exists ::env($name)]} {
        error "Hold: $name is not set"
    }
}
load_design $::env(HOLD_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc vxe_place {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc vxe_hold_ends {limit} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $limit -digits 1 -format end
    puts [sta::redirect_string_end]
}

set source $::env(RESULTS_DIR)/$::env(HOLD_SOURCE).odb
vxe_eco_extract 5_5_hold_before $source
vxe_eco_report Hold before
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst >= $::env(HOLD_MARGIN)} {
    puts "Hold: worst hold [format %.1f $worst] ps is within the margin of $::env(HOLD_MARGIN) ps;\
        the source handed on"
    file copy -force $source $::env(RESULTS_DIR)/5_route.odb
} else {
    puts "Hold: endpoints under $::env(HOLD_MARGIN) ps before the repair:"
    vxe_hold_ends $::env(HOLD_MARGIN)

    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [vxe_place $inst]
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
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
    set nets [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [vxe_place $inst]} {
            lappend changed "$name ([[$inst getMaster] getName])"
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
    global_route -end_incremental
    puts "Hold: [llength $changed] cells new, moved or resized: [join $changed {, }]"
    puts "Hold: [dict size $nets] nets to route: [lsort [dict keys $nets]]"
    if {[llength $changed] == 0} {
        error "Hold: the repair changed no cell, and hold is [format %.1f $worst] ps"
    }

    global_connect
    set report $::env(REPORTS_DIR)/5_5_hold_drc.rpt
    set hold [vxe_hold]
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
    vxe_release $hold
    set source $::env(RESULTS_DIR)/5_5_hold_pass1
    orfs_write_db $source.odb
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db ${source}_filled.odb

    set clean 0
    for {set pass 1} {$pass <= $::env(HOLD_PASSES)} {incr pass} {
        lassign [vxe_marker_nets [vxe_eco_check Hold 5_5_hold_check$pass ${source}_filled.odb]] markers loose
        puts "Hold: check after pass $pass: $markers markers, [llength $loose] nets in them"
        if {$markers == 0} {
            set clean 1
            break
        }
        if {[llength $loose] == 0 || $pass == $::env(HOLD_PASSES)} {
            break
        }
        set target $::env(RESULTS_DIR)/5_5_hold_pass[expr {$pass + 1}]
        vxe_eco_reroute $source $target [lmap net $loose {$net getName}] $report
        set source $target
    }
    if {!$clean} {
        puts "Hold: the router's check still finds $markers markers after $pass passes"
    }
    set result ${source}_filled.odb
    # every net with two pins or more has a wire (the held route leaves none
    # without, or vxe_release stops)
    vxe_eco_session 5_5_hold_wires [join [list "read_db $result" \
        "set unrouted 0" \
        "foreach net \[\[ord::get_db_block\] getNets\] {" \
        "    if {!\[\$net isSpecial\] && \[\$net getWire\] eq \"NULL\"" \
        "        && \[llength \[\$net getITerms\]\] + \[llength \[\$net getBTerms\]\] > 1} {" \
        "        puts \"Hold: [file tail $result]: \[\$net getName\] has no wire\"" \
        "        incr unrouted" \
        "    }" \
        "}" \
        "if {\$unrouted > 0} {error \"Hold: \$unrouted nets without wires\"}"] "\n"]
    # this session's timing of the result (the netlist is this session's), on
    # its own extraction
    vxe_eco_extract 5_5_hold_after $result
    vxe_eco_report Hold after
    puts "Hold: endpoints under $::env(HOLD_MARGIN) ps after the repair:"
    vxe_hold_ends $::env(HOLD_MARGIN)
    puts "Hold: [file tail $result] handed on"
    file copy -force $result $::env(RESULTS_DIR)/5_route.odb
}
