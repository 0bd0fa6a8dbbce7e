# Procedures of the scripted stages on a routed database (flow/hold_routed.tcl,
# flow/patch_notches.tcl): sessions of their own, extraction and the router's
# full rule check. flow/mend_routed.tcl and flow/repair_routed.tcl still carry
# their own copies of these, which come here when those stages next change
# (moving them now would run every stage after them again).

# a script run by OpenROAD in a session of its own
proc vxe_eco_session {name body} {
    set script $::env(RESULTS_DIR)/$name.tcl
    set f [open $script w]
    puts $f $body
    close $f
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
        >@ stdout 2>@ stderr
}

# Extraction rewrites the wires that it reads (flow/repair_routed.tcl), so it
# runs on a written database in a session of its own; its result is read once
# for each corner (a single read left the fast corner's hold some ps off
# sign-off's).
proc vxe_eco_extract {name odb} {
    vxe_eco_session $name.extract [join [list "read_db $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
        "write_spef $::env(RESULTS_DIR)/$name.spef"] "\n"]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
    vxe_port_budgets
}

# The constraints set the port budgets against the mean clock arrival of the
# port registers when they are read. Read before the extraction, they took a
# register 40 ps early in R16's extracted tree, and the fix-up read +47.2 ps
# at SS where sign-off read +3.7 ps on the same input paths. So they are
# read again once the extraction is in.
proc vxe_port_budgets {} {
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    read_sdc $::env(VXE_SDC)
}

proc vxe_eco_report {stage label} {
    puts "$stage $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
}

# The router's full rule check (drt::check_drc) on a written database, every
# net a signal net, in a session of its own; returns the report. The check
# works in tiles of the global-route cells: at the routed grid's 0.57 um it
# reported most of one net's wire ends cut at a tile's edge (E4: 355), and on
# cells of eight rows it found every one of sign-off's markers (S14), so the
# grid is set so in the check's session only.
proc vxe_eco_check {stage name odb} {
    set report $::env(REPORTS_DIR)/$name.rpt
    file delete $report
    vxe_eco_session $name [join [list "read_db $odb" \
        "set block \[ord::get_db_block\]" \
        "foreach net \[\$block getNets\] { \$net clearGuides }" \
        "set grid \[\$block getGCellGrid\]" \
        "set die \[\$block getDieArea\]" \
        "set step \[expr {8 * \[\[\[lindex \[\$block getRows\] 0\] getSite\] getHeight\]}\]" \
        "\$grid resetGrid" \
        "\$grid addGridPatternX \[\$die xMin\] \[expr {\[\$die dx\] / \$step}\] \$step" \
        "\$grid addGridPatternY \[\$die yMin\] \[expr {\[\$die dy\] / \$step}\] \$step" \
        "drt::check_drc -output_file $report -marker_name check" \
        "puts \"$stage: $name: \[\[\$block findMarkerCategory check\] getMarkerCount\] markers\""] "\n"]
    if {![file exists $report]} {
        error "$stage: the check $name wrote no report"
    }
    return $report
}

# The named nets routed again with every other net held (flow/route_held.tcl),
# in a session of its own on the database source.odb, which writes
# target.odb and target_filled.odb.
proc vxe_eco_reroute {source target names report} {
    vxe_eco_session [file tail $target] [join [list \
        "source \$::env(SCRIPTS_DIR)/load.tcl" \
        "load_design [file tail $source].odb 5_route.sdc" \
        "source \$::env(FASTROUTE_TCL)" \
        "source $::vxe_flow/route_held.tcl" \
        "set block \[ord::get_db_block\]" \
        "foreach name [list $names] {" \
        "    set wire \[\[\$block findNet \$name\] getWire\]" \
        "    if {\$wire ne \"NULL\"} {odb::dbWire_destroy \$wire}" \
        "}" \
        "set hold \[vxe_hold\]" \
        "detailed_route -output_drc $report -verbose 1 -droute_end_iter 10" \
        "vxe_release \$hold" \
        "write_db $target.odb" \
        "filler_placement [list $::env(FILL_CELLS)]" \
        "global_connect" \
        "check_placement -verbose" \
        "write_db ${target}_filled.odb"] "\n"]
}

# The pins over a slew limit (ps) at the corners loaded, from the violators'
# report; a line that names a violation and does not parse stops the stage.
# The design's limit (restore, ps; the constraints' 250) is set again after.
proc vxe_eco_slew_pins {limit restore} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $restore [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins [string map {[ \\[ ] \\]} $name]
        } elseif {[regexp {VIOLATED} $line]} {
            error "unparsed slew line: $line"
        }
    }
    return $pins
}

# ASAP7 names a cell KIND x DRIVE [f] _ASAP7_75t_ VT, with xp for a fraction
# of a drive: {kind drive vt}, or nothing.
proc vxe_eco_drive {name} {
    if {![regexp {^(.*)x(p?)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> kind point number fast vt]} {
        return {}
    }
    return [list $kind [expr {$point eq "p" ? "0.$number" : $number}] $vt]
}

# the next drive up of a cell's own kind and Vt that is not on the
# do-not-use list, or nothing
proc vxe_eco_next_drive {name} {
    set own [vxe_eco_drive $name]
    if {$own eq {}} {
        return {}
    }
    lassign $own kind drive vt
    set best {}
    set best_drive 0
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
        set candidate [get_name $cell]
        set other [vxe_eco_drive $candidate]
        if {$other eq {} || [lindex $other 0] ne $kind} {
            continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set banned 1
            }
        }
        set other_drive [lindex $other 1]
        if {!$banned && $other_drive > $drive && ($best eq {} || $other_drive < $best_drive)} {
            set best $candidate
            set best_drive $other_drive
        }
    }
    return $best
}
