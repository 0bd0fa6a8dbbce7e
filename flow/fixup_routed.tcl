# Fix-up on the routed, mended database: slew and hold, a scripted ECO stage
# after the mend (flow/mend_routed.tcl) and before the notch patch
# (flow/patch_notches.tcl).
#
# The mend routes every signal net again, clock nets too, and repairs nothing
# after that route. On E9 it moved the arrivals of lane 2's clock pin and of
# the station 2 registers that feed it: the routed repair had left hold at
# 10.0 ps (its margin), and after the mend the flow read -4.8 ps at the fast
# corner on u_lane2/rc_credit, -0.4 ps on u_lane2/rst_n and u_lane2/pt_valid[1]
# (S18p: the same three, in both modes), with the station register clocked
# 23 ps after the lane's clock pin. On the frozen top (R14) the mend's route
# left four pins over the slew limit at the slow corner: an INVx1 of the
# collector whose 71 um net to an output port's buffer came out on M6
# (272 ps at the buffer), and two of the mend's own BUFx6f repeaters, whose
# nets go down a channel, along the die's south strip and up the next
# (about 195 um of wire, 254 and 260 ps). This stage
#   1. extracts the source (FIXUP_SOURCE.odb) and reads slew and hold at every
#      corner of the flow; where no pin is over FIXUP_SLEW_LIMIT less
#      FIXUP_SLEW_MARGIN (ps) and the worst hold is at least FIXUP_HOLD_MARGIN
#      (ps) it hands the source on unchanged;
#   2. otherwise, inside an incremental global route (resizing outside one
#      crashed in grt::addDirtyNet, flow/repair_routed.tcl), steps the driver
#      of each net with a pin over that slew up to the next drive of its own
#      kind and Vt, on the extracted wires, until none is over or no larger
#      drive exists (no cell is added: a repeater half way along such a net
#      would stand over a lane, and the legalizer takes it to a channel);
#      then repairs hold to FIXUP_HOLD_MARGIN (repair_timing -hold);
#      legalizes the new and grown cells with every other cell locked, and
#      routes the nets of the changed cells with every other net held, in a
#      session of its own (flow/route_held.tcl);
#   3. runs the router's full rule check and routes the nets that its markers
#      name again, every other net held, up to FIXUP_PASSES checks;
#   4. extracts the result, reads its timing and writes 5_route.odb.
# E10 ran this stage's first version, which repaired hold alone (commit
# 0532092).
set ::vxe_flow [file dirname [file normalize [info script]]]
source $::vxe_flow/route_held.tcl
source $::vxe_flow/routed_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {FIXUP_SOURCE FIXUP_SLEW_LIMIT FIXUP_SLEW_MARGIN FIXUP_HOLD_MARGIN FIXUP_PASSES} {
    if {![info exists ::env($name)]} {
        error "Fixup: $name is not set"
    }
}
load_design $::env(FIXUP_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The nets that the check's markers name, by name, special nets left out
# (returns the count of markers and the names). vxe_marker_nets also leaves
# out every net without a wire in this session, and this session holds no
# wire of a net that its held route made, since that route runs in a session
# of its own: on R19 the passes routed only the old neighbours again, and
# the markers against the new nets stood where they were (8, 9 and 7 after
# passes 4 to 6). The routing session destroys each named net's wire there.
proc vxe_fixup_marker_nets {report} {
    set block [ord::get_db_block]
    set names [dict create]
    set markers 0
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "Fixup: $report names the net $name, which this session does not hold"
                }
                if {![$net isSpecial]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $f
    return [list $markers [dict keys $names]]
}

proc vxe_place {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc vxe_hold_ends {limit} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $limit -digits 1 -format end
    puts [sta::redirect_string_end]
}

# Drivers stepped up, one drive a pass, until no pin is over the target or
# no larger drive exists; returns the cells stepped with their first master.
proc vxe_fixup_slew {target} {
    set stepped [dict create]
    set left {}
    for {set pass 1} {$pass <= 8} {incr pass} {
        set count 0
        set left {}
        set seen [dict create]
        set pins [vxe_eco_slew_pins $target $::env(FIXUP_SLEW_LIMIT)]
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                lappend left "$name (a port)"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set driver {}
            foreach term [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set driver [get_cells -of_objects $term]
            }
            if {$driver eq {}} {
                lappend left "$name (driven by a port)"
                continue
            }
            set inst [sta::sta_to_db_inst $driver]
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
            set next [vxe_eco_next_drive $master]
            if {$next eq {}} {
                lappend left "$name (driver $inst_name $master at its largest drive)"
                continue
            }
            replace_cell $driver $next
            if {![dict exists $stepped $inst_name]} {
                dict set stepped $inst_name $master
            }
            incr count
        }
        puts "Fixup: slew pass $pass: [llength $pins] pins over $target ps, $count drivers stepped up"
        if {$count == 0} {
            break
        }
    }
    foreach item $left {
        puts "Fixup: slew not mended: $item"
    }
    dict for {name master} $stepped {
        puts "Fixup: $name $master -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
    return $stepped
}

# The lane's views state their inputs' hold requirement below what the
# lane's own paths need, since write_timing_model leaves the constraints'
# derates out: 9 to 11 ps at FF and 16 to 20 ps at SS (make lane-view-gap).
# Flat timing read E10's station 2 to lane 2 paths at -3.0 ps at FF where the
# top read +5.8 ps. So this stage reads the hold checks at the blocks' clock
# pins (FIXUP_BLOCK_CLOCK_PINS) with FIXUP_BLOCK_HOLD_UNCERTAINTY ps of hold
# uncertainty, the constraints' 8 ps and the larger corner's gap, in this
# session only. A clock uncertainty holds for every corner, so the fast one
# gets the slow one's margin.
if {[info exists ::env(FIXUP_BLOCK_CLOCK_PINS)]} {
    set block_clocks [get_pins $::env(FIXUP_BLOCK_CLOCK_PINS)]
    if {[llength $block_clocks] == 0} {
        error "Fixup: no pin matches $::env(FIXUP_BLOCK_CLOCK_PINS)"
    }
    set_clock_uncertainty -hold $::env(FIXUP_BLOCK_HOLD_UNCERTAINTY) $block_clocks
    puts "Fixup: hold uncertainty $::env(FIXUP_BLOCK_HOLD_UNCERTAINTY) ps at [llength $block_clocks] block clock pins"
}

# The views' clock-to-output arcs leave the derates out as well, so the top
# reads hold at the registers that the blocks' outputs feed better than flat
# timing does: 6.6 ps at FF on R17's worst such path (lane 5's rc_data[126]
# into station 1, +5.1 ps in the top, -1.3 ps flat). So the clock pins of
# the registers at the end of every timed path through a block's output get
# FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY ps of hold uncertainty, the
# constraints' 8 ps and that gap, in this session only.
if {[info exists ::env(FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY)]} {
    if {![info exists block_clocks]} {
        error "Fixup: FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY needs FIXUP_BLOCK_CLOCK_PINS"
    }
    set block_outputs [get_pins -of_objects [get_cells -of_objects $block_clocks] -filter "direction==output"]
    set fed [dict create]
    foreach path [find_timing_paths -through $block_outputs -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1] {
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects [get_property $path endpoint]] \
                           -filter "is_clock==1"] {
            dict set fed [get_full_name $clock] 1
        }
    }
    if {[dict size $fed] == 0} {
        error "Fixup: no register is fed by the blocks' [llength $block_outputs] outputs"
    }
    set_clock_uncertainty -hold $::env(FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY) [get_pins [dict keys $fed]]
    puts "Fixup: hold uncertainty $::env(FIXUP_BLOCK_OUTPUT_HOLD_UNCERTAINTY) ps at [dict size $fed] clock pins\
        of registers fed by [llength $block_outputs] block outputs"
}

set target [expr {$::env(FIXUP_SLEW_LIMIT) - $::env(FIXUP_SLEW_MARGIN)}]
set source $::env(RESULTS_DIR)/$::env(FIXUP_SOURCE).odb
vxe_eco_extract 5_5_fixup_before $source
vxe_eco_report Fixup before
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set over [vxe_eco_slew_pins $target $::env(FIXUP_SLEW_LIMIT)]
puts "Fixup: [llength $over] pins over $target ps: $over"
if {$worst >= $::env(FIXUP_HOLD_MARGIN) && [llength $over] == 0} {
    puts "Fixup: worst hold [format %.1f $worst] ps is within the margin of\
        $::env(FIXUP_HOLD_MARGIN) ps and no pin is over $target ps; the source handed on"
    file copy -force $source $::env(RESULTS_DIR)/5_route.odb
} else {
    puts "Fixup: endpoints under $::env(FIXUP_HOLD_MARGIN) ps before the repair:"
    vxe_hold_ends $::env(FIXUP_HOLD_MARGIN)

    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [vxe_place $inst]
    }
    remove_fillers
    global_route -start_incremental
    vxe_fixup_slew $target
    repair_timing -hold -hold_margin $::env(FIXUP_HOLD_MARGIN) -verbose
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
    puts "Fixup: [llength $changed] cells new, moved or resized: [join $changed {, }]"
    puts "Fixup: [dict size $nets] nets to route: [lsort [dict keys $nets]]"
    if {[llength $changed] == 0} {
        error "Fixup: nothing changed, with hold at [format %.1f $worst] ps and [llength $over] pins\
            over $target ps"
    }

    global_connect
    set report $::env(REPORTS_DIR)/5_5_fixup_drc.rpt
    # The held route runs in a session of its own, as the later passes do:
    # routed in this one (R18, 1,057 nets), it left this session at 31 GB,
    # and the router's check beside it passed the machine's memory.
    orfs_write_db $::env(RESULTS_DIR)/5_5_fixup_guides.odb
    set source $::env(RESULTS_DIR)/5_5_fixup_pass1
    vxe_eco_reroute $::env(RESULTS_DIR)/5_5_fixup_guides $source {} $report

    set clean 0
    for {set pass 1} {$pass <= $::env(FIXUP_PASSES)} {incr pass} {
        lassign [vxe_fixup_marker_nets [vxe_eco_check Fixup 5_5_fixup_check$pass ${source}_filled.odb]] \
            markers loose
        puts "Fixup: check after pass $pass: $markers markers, [llength $loose] nets in them: $loose"
        if {$markers == 0} {
            set clean 1
            break
        }
        if {[llength $loose] == 0 || $pass == $::env(FIXUP_PASSES)} {
            break
        }
        set next_db $::env(RESULTS_DIR)/5_5_fixup_pass[expr {$pass + 1}]
        vxe_eco_reroute $source $next_db $loose $report
        set source $next_db
    }
    if {!$clean} {
        puts "Fixup: the router's check still finds $markers markers after $pass passes"
    }
    set result ${source}_filled.odb
    # every net with two pins or more has a wire (the held route leaves none
    # without, or vxe_release stops)
    vxe_eco_session 5_5_fixup_wires [join [list "read_db $result" \
        "set unrouted 0" \
        "foreach net \[\[ord::get_db_block\] getNets\] {" \
        "    if {!\[\$net isSpecial\] && \[\$net getWire\] eq \"NULL\"" \
        "        && \[llength \[\$net getITerms\]\] + \[llength \[\$net getBTerms\]\] > 1} {" \
        "        puts \"Fixup: [file tail $result]: \[\$net getName\] has no wire\"" \
        "        incr unrouted" \
        "    }" \
        "}" \
        "if {\$unrouted > 0} {error \"Fixup: \$unrouted nets without wires\"}"] "\n"]
    # this session's timing of the result (the netlist is this session's), on
    # its own extraction
    vxe_eco_extract 5_5_fixup_after $result
    vxe_eco_report Fixup after
    set over [vxe_eco_slew_pins $target $::env(FIXUP_SLEW_LIMIT)]
    puts "Fixup: [llength $over] pins over $target ps after the repair: $over"
    puts "Fixup: endpoints under $::env(FIXUP_HOLD_MARGIN) ps after the repair:"
    vxe_hold_ends $::env(FIXUP_HOLD_MARGIN)
    puts "Fixup: [file tail $result] handed on"
    file copy -force $result $::env(RESULTS_DIR)/5_route.odb
}
