# Mend on the routed, repaired database: the last slew misses fixed in place,
# and every routed net checked by the router under its full rule set.
#
# The routed repair (flow/repair_routed.tcl) sizes its new repeaters before
# their wires exist (EST-0027), so a few of them come to drive a routed wire
# that is too long for them (E4: BUFx2 and BUFx3 on 120 um of wire, 331 ps at
# SS). In its changed-net mode it holds every untouched net as a special net
# while it routes, and the router judges new wires against special wires by
# fewer rules than against signal wires (E4 came out with 44 corner-spacing
# and end-of-line markers that none of its passes had reported). This stage
#   1. splits each clock leaf whose far registers' clock pins are over
#      MEND_CLOCK_SLEW (ps) at the slow corner: a copy of the leaf's buffer,
#      on the same input net, drives the far group from its centroid, so that
#      the far registers keep the same number of stages;
#   2. puts a repeater (MEND_BUFFER, the driver's Vt) on each routed net
#      whose loads are over the slew limit less MEND_SLEW_MARGIN (ps) on the
#      extracted wires, driving those loads, and sets it at the driver, from
#      where the legalizer takes it to the nearest free site. At the top the
#      half-way point of such a net lies over a lane, where no cell may
#      stand: insert_buffer puts the repeater there as asked, and the
#      legalizer moves it some 60 um to the nearer channel, which was the
#      driver's for E5's seven but the loads' for two of E7's, where they did
#      not help (the far end of net15568 read 282 ps). So on the top's long
#      nets the repeater serves as a stronger driver in the channel. On M2 the far end's slew is
#      mostly the wire's own: E4's BUFx3 stepped up to BUFx24 on 120 um of
#      M2 and M3 still left 251 ps;
#   3. routes on the clock nets' layers (M4 and up) each net with a load
#      over MEND_PROMOTE_SLEW (ps), each net of a repeater of 2 and each net
#      whose pins span more than MEND_LONG_NET (um, half the perimeter of
#      their box), if MEND_PROMOTE_SLEW is set; such a long net whose driver
#      is weaker than MEND_BUFFER (by the drive in its name) also gets a
#      repeater as in 2, driving all its loads. E8 left the long nets from
#      strong drivers where the router put them, and with M4 closed in the
#      strips (below) twelve of them came out on M2 there at 260 to 300 ps
#      (E7, which moved them, read them at most 220 ps). The global router takes a
#      net's layer range from its type alone, so these nets are typed CLOCK
#      for the global route and SIGNAL again after it. The top's long nets
#      cross from one channel to the next through the 4.3 um strip between
#      the die's edge and the lanes' obstruction, open on M2, M4 and M6 (its
#      vertical layers cannot cross a lane). Left to itself the router took
#      M2; typed CLOCK, E6's nets took M4 for their whole run, where they lay
#      side by side and coupled: a 120 um net read 14 fF of wire on M4 in E4
#      and 33 fF in E6, and BUFx2 and BUFx4 drivers left 223 to 294 ps at the
#      far end. So the layers in MEND_STRIP_LAYERS lose their capacity in the
#      strips along the die's south and north edges for the mend's global
#      route (MEND_ROUTE all), and the horizontal runs there take M6 (E7: 117
#      of a 120 um net on M6);
#   4. legalizes the changed cells with every other cell locked, and routes
#      either their nets with every other net held (flow/route_held.tcl;
#      MEND_ROUTE changed) or every signal net again from a global route of
#      the whole level (MEND_ROUTE all);
#   5. checks every routed net with the router's own rule check
#      (drt::check_drc), all nets as signal nets, and routes the nets that its
#      markers name again, with every other net held, up to MEND_PASSES
#      checks.
# On E4 the changed-net route did not converge: routing the 71 nets that the
# first check named left 22 markers, now against their next neighbours, and
# routing the nets of every cell within 1 um of a marker as well (1,512) left
# 167, as every net routed beside a held one may break the rules that the
# router does not apply to special wires. The top's mend therefore routes
# every net again (about an hour), as its swap stage does, which ended with
# no marker. Each route after the first and each check runs in a session of
# its own: this build's detailed router rejects stored guides on a second
# call in one session (DRT-0218).
# The stage reads MEND_SOURCE.odb and writes 5_route.odb.
set ::vxe_flow [file dirname [file normalize [info script]]]
source $::vxe_flow/route_held.tcl
source $::vxe_flow/routed_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_SOURCE).odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# a script run by OpenROAD in a session of its own
proc vxe_mend_session {name body} {
    set script $::env(RESULTS_DIR)/$name.tcl
    set f [open $script w]
    puts $f $body
    close $f
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
        >@ stdout 2>@ stderr
}

# Extraction rewrites the wires that it reads, so it runs on a written
# database in a session of its own (as in flow/repair_routed.tcl).
proc vxe_mend_extract {name odb} {
    vxe_mend_session $name.extract [join [list "read_db $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
        "write_spef $::env(RESULTS_DIR)/$name.spef"] "\n"]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
    vxe_port_budgets
}

proc vxe_mend_report {label} {
    puts "Mend $label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        slew violations [sta::max_slew_violation_count],\
        capacitance violations [sta::max_capacitance_violation_count]"
    set worst 0
    set name ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set name [get_full_name $pin]
        }
    }
    puts "Mend $label: worst register clock pin slew [format %.1f $worst] ps at $name"
}

# the sta pin of an iterm
proc vxe_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc vxe_io_mterm {master type} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $type && [$mterm getSigType] eq "SIGNAL"} {
            return [$mterm getName]
        }
    }
    error "Mend: [$master getName] has no $type signal pin"
}

proc vxe_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc vxe_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# 1. clock leaves
proc vxe_split_leaves {limit} {
    set block [ord::get_db_block]
    set far [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} {
                puts "Mend: clock pin [get_full_name $pin] over $limit ps is not a register's pin of\
                    this level; left"
                continue
            }
            dict lappend far [[$iterm getNet] getName] $iterm
        }
    }
    set count 0
    dict for {name over} $far {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set source [$driver getInst]
        set master [$source getMaster]
        if {![string match BUF* [$master getName]]} {
            puts "Mend: clock net $name is driven by [$master getName], not a buffer; left"
            continue
        }
        # the far group: every sink nearer the over pins' centroid than the
        # leaf's buffer
        set x 0
        set y 0
        foreach iterm $over {
            lassign [vxe_centre [$iterm getInst]] ix iy
            incr x $ix
            incr y $iy
        }
        set centroid [list [expr {$x / [llength $over]}] [expr {$y / [llength $over]}]]
        set here [vxe_centre $source]
        set group {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set at [vxe_centre [$iterm getInst]]
            if {[vxe_distance $at $centroid] < [vxe_distance $at $here]} {
                lappend group $iterm
            }
        }
        set sinks [expr {[llength [$net getITerms]] - 1}]
        set input [vxe_io_mterm $master INPUT]
        set output [vxe_io_mterm $master OUTPUT]
        set copy [odb::dbInst_create $block $master mend_clkbuf_$count]
        set leaf [odb::dbNet_create $block mend_clknet_$count]
        $leaf setSigType CLOCK
        [$copy findITerm $input] connect [[$source findITerm $input] getNet]
        [$copy findITerm $output] connect $leaf
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf
        }
        $copy setLocation [expr {[lindex $centroid 0] - [$master getWidth] / 2}] \
            [expr {[lindex $centroid 1] - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        puts "Mend: clock leaf $name split: [$copy getName] ([$master getName]) drives\
            [llength $group] of its $sinks sinks from\
            [expr {[lindex $centroid 0] / 1000.0}] [expr {[lindex $centroid 1] / 1000.0}] um,\
            [llength $over] over $limit ps"
        incr count
    }
    return $count
}

# the drive of a cell from its name (BUFx12f_ASAP7_75t_R: 12; INVxp67: 0)
proc vxe_drive {name} {
    if {[regexp {^[A-Z0-9]+x([0-9]+)} $name -> drive]} {
        return $drive
    }
    return 0
}

# signal nets whose pins span more than length um (half the perimeter)
proc vxe_long_nets {length} {
    set block [ord::get_db_block]
    set limit [expr {round($length * [$block getDbUnitsPerMicron])}]
    set long {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] > $limit} {
            lappend long $net
        }
    }
    return $long
}

# the strips between the die's south and north edges and the nearest
# obstruction of the level's blocks, as {xl yl xh yh} in um
proc vxe_strips {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set low [$die yMax]
    set high [$die yMin]
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set w [$master getWidth]
        set h [$master getHeight]
        foreach obs [$master getObstructions] {
            set ylo [$obs yMin]
            set yhi [$obs yMax]
            switch [$inst getOrient] {
                R0 - MY {set lo [expr {$y + $ylo}]; set hi [expr {$y + $yhi}]}
                MX - R180 {set lo [expr {$y + $h - $yhi}]; set hi [expr {$y + $h - $ylo}]}
                default {error "Mend: block [$inst getName] stands [$inst getOrient]"}
            }
            set low [expr {min($low, $lo)}]
            set high [expr {max($high, $hi)}]
        }
    }
    set strips {}
    if {$low > [$die yMin]} {
        lappend strips [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
            [expr {double([$die xMax]) / $units}] [expr {double($low) / $units}]]
    }
    if {$high < [$die yMax]} {
        lappend strips [list [expr {double([$die xMin]) / $units}] [expr {double($high) / $units}] \
            [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
    }
    return $strips
}

# 2. drivers of pins over the slew limit, and of long nets
proc vxe_slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $::env(MEND_SLEW_LIMIT) [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins [string map {[ \\[ ] \\]} $name]
        } elseif {[regexp {VIOLATED} $line]} {
            error "Mend: unparsed slew line: $line"
        }
    }
    return $pins
}

proc vxe_over_loads {net target} {
    set over {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $pin slew_max] > $target} {
            lappend over $pin
        }
    }
    return $over
}

proc vxe_split_wires {target long} {
    set block [ord::get_db_block]
    set nets [dict create]
    set weak [dict create]
    foreach name [vxe_slew_pins $target] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "Mend: $name over $target ps is a port; left"
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            puts "Mend: $name over $target ps has no driving cell; left"
            continue
        }
        dict set nets [$net getName] $net
    }
    set strength [vxe_drive $::env(MEND_BUFFER)]
    foreach net $long {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] isBlock]
            || [vxe_drive [[[$driver getInst] getMaster] getName]] >= $strength} {
            continue
        }
        dict set nets [$net getName] $net
        dict set weak [$net getName] 1
    }
    set count 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        set master [[$driver getInst] getMaster]
        set vt R
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        set snet [get_nets $name]
        if {[dict exists $weak $name]} {
            set over [get_pins -quiet -of_objects $snet -filter "direction==input"]
            set why "its [llength $over] loads, a long net from [$master getName]"
        } else {
            set over [vxe_over_loads $snet $target]
            set why "[llength $over] loads over $target ps"
        }
        if {[llength $over] == 0} {
            continue
        }
        # asked for half way from the driver to the far loads' centroid (see
        # the head of this script for where it comes to stand)
        set x 0
        set y 0
        foreach pin $over {
            lassign [vxe_centre [[sta::sta_to_db_pin $pin] getInst]] px py
            incr x $px
            incr y $py
        }
        lassign [vxe_centre [$driver getInst]] dx dy
        set mx [expr {($dx + $x / [llength $over]) / 2}]
        set my [expr {($dy + $y / [llength $over]) / 2}]
        set units [$block getDbUnitsPerMicron]
        set cell $::env(MEND_BUFFER)_ASAP7_75t_$vt
        set before [get_property [lindex $over 0] slew_max]
        insert_buffer -buffer_cell $cell -load_pins $over -buffer_name mend_buf_$count \
            -net_name mend_net_$count -location [list [expr {double($mx) / $units}] [expr {double($my) / $units}]]
        # set at the driver (see the head of this script); the legalizer
        # takes it to the nearest free site
        set repeater [[[[sta::sta_to_db_pin [lindex $over 0]] getNet] getFirstOutput] getInst]
        set was [[$repeater getBBox] xMin]
        lassign [[$driver getInst] getLocation] x y
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        foreach pin $over {
            lappend ::vxe_repeated [sta::sta_to_db_pin $pin]
        }
        puts "Mend: $name: $cell [$repeater getName] to $why\
            (first [get_full_name [lindex $over 0]] [format %.1f $before] ps), asked for at\
            [expr {double($mx) / $units}] [expr {double($my) / $units}] um, put at its driver\
            [expr {double($x) / $units}] [expr {double($y) / $units}] um (insert_buffer had it at\
            [expr {double($was) / $units}] um)"
        incr count
    }
    return $count
}

# the nets of these loads, typed CLOCK for the global route (see the head)
proc vxe_promote {iterms} {
    set nets [dict create]
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
    foreach net [dict values $nets] {
        $net setSigType CLOCK
    }
    puts "Mend: [dict size $nets] nets routed on the clock layers: [lsort [dict keys $nets]]"
    return [dict values $nets]
}

proc vxe_demote {nets} {
    foreach net $nets {
        $net setSigType SIGNAL
    }
}

proc vxe_place {inst} {
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# The nets that the router's check names, with every net a signal net. The
# check works in tiles of the global-route cells; at the routed grid's
# 0.57 um it found 355 markers on E4, most of them one net's wire end cut at a
# tile's edge, and on cells of 2.16 um (eight rows) 48, among them every one
# of sign-off's 44 (S14). The grid is set in the check's session only.
proc vxe_check {name odb} {
    set report $::env(REPORTS_DIR)/$name.rpt
    set block [ord::get_db_block]
    set step [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    vxe_mend_session $name [join [list "read_db $odb" \
        "set block \[ord::get_db_block\]" \
        "foreach net \[\$block getNets\] { \$net clearGuides }" \
        "set grid \[\$block getGCellGrid\]" \
        "set die \[\$block getDieArea\]" \
        "set step $step" \
        "\$grid resetGrid" \
        "\$grid addGridPatternX \[\$die xMin\] \[expr {\[\$die dx\] / \$step}\] \$step" \
        "\$grid addGridPatternY \[\$die yMin\] \[expr {\[\$die dy\] / \$step}\] \$step" \
        "drt::check_drc -output_file $report -marker_name mend" \
        "puts \"Mend: $name: \[\[\$block findMarkerCategory mend\] getMarkerCount\] markers\""] "\n"]
    if {![file exists $report]} {
        error "Mend: the check $name wrote no report"
    }
    return [vxe_marker_nets $report]
}

if {![info exists ::env(MEND_PASSES)]} {
    set ::env(MEND_PASSES) 4
}
if {![info exists ::env(MEND_ROUTE)]} {
    set ::env(MEND_ROUTE) changed
} elseif {$::env(MEND_ROUTE) ni {all changed}} {
    error "Mend: MEND_ROUTE is all or changed, not $::env(MEND_ROUTE)"
}
vxe_mend_extract 5_5_mend_before $::env(RESULTS_DIR)/$::env(MEND_SOURCE).odb
vxe_mend_report before

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [vxe_place $inst]
}
remove_fillers
# Resizing without a global route in progress crashed in the router's
# callback (grt::addDirtyNet; flow/repair_routed.tcl).
global_route -start_incremental
set split [vxe_split_leaves $::env(MEND_CLOCK_SLEW)]
# the loads of the nets for the clock layers, found before the repeaters
# change their nets
set promote {}
if {[info exists ::env(MEND_PROMOTE_SLEW)]} {
    foreach name [vxe_slew_pins $::env(MEND_PROMOTE_SLEW)] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            lappend promote [sta::sta_to_db_pin $pin]
        }
    }
}
set long {}
if {[info exists ::env(MEND_LONG_NET)]} {
    set long [vxe_long_nets $::env(MEND_LONG_NET)]
    puts "Mend: [llength $long] nets longer than $::env(MEND_LONG_NET) um"
    if {[info exists ::env(MEND_PROMOTE_SLEW)]} {
        foreach net $long {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend promote $iterm
                }
            }
        }
    }
}
set ::vxe_repeated {}
set split_wires [vxe_split_wires [expr {$::env(MEND_SLEW_LIMIT) - $::env(MEND_SLEW_MARGIN)}] $long]
if {[info exists ::env(MEND_PROMOTE_SLEW)]} {
    lappend promote {*}$::vxe_repeated
}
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
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [vxe_place $inst]} {
        incr changed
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
set promoted [vxe_promote $promote]
global_route -end_incremental
if {$::env(MEND_ROUTE) ne "all"} {
    vxe_demote $promoted
}
puts "Mend: $split clock leaves split, $split_wires repeaters added, $changed cells new, moved or\
    resized, [dict size $nets] nets to route"

set report $::env(REPORTS_DIR)/5_5_mend_drc.rpt
set pass 1
set source $::env(RESULTS_DIR)/5_5_mend_pass1
if {$::env(MEND_ROUTE) eq "all"} {
    # every signal wire again, from a global route of the whole level
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    pin_access
    if {[info exists ::env(MEND_STRIP_LAYERS)]} {
        foreach strip [vxe_strips] {
            foreach layer $::env(MEND_STRIP_LAYERS) {
                set_global_routing_region_adjustment $strip -layer $layer -adjustment 1.0
                puts "Mend: $layer closed in the strip $strip um for the global route"
            }
        }
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_mend.rpt -verbose
    vxe_demote $promoted
    detailed_route -output_drc $report -verbose 1
} elseif {[dict size $nets] > 0} {
    global_connect
    set hold [vxe_hold]
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 10
    vxe_release $hold
} else {
    puts "Mend: nothing to route in pass 1"
}
orfs_write_db $source.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db ${source}_filled.odb

# the router's check with every net a signal net, and the named nets again
set clean 0
for {set pass 1} {$pass <= $::env(MEND_PASSES)} {incr pass} {
    lassign [vxe_check 5_5_mend_check$pass ${source}_filled.odb] markers loose
    puts "Mend: check after pass $pass: $markers markers, [llength $loose] nets in them"
    if {$markers == 0} {
        set clean 1
        break
    }
    if {[llength $loose] == 0 || $pass == $::env(MEND_PASSES)} {
        break
    }
    set target $::env(RESULTS_DIR)/5_5_mend_pass[expr {$pass + 1}]
    vxe_mend_session [file tail $target] [join [list \
        "source \$::env(SCRIPTS_DIR)/load.tcl" \
        "load_design [file tail $source].odb 5_route.sdc" \
        "source \$::env(FASTROUTE_TCL)" \
        "source $::vxe_flow/route_held.tcl" \
        "set block \[ord::get_db_block\]" \
        "foreach name [list [lmap net $loose {$net getName}]] {" \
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
    set source $target
}
if {!$clean} {
    puts "Mend: the router's check still finds $markers markers after $pass passes"
}
set result ${source}_filled.odb
# this session's timing of the result, on its own extraction
vxe_mend_extract 5_5_mend_after $result
vxe_mend_report after
puts "Mend: [file tail $result] handed on"
file copy -force $result $::env(RESULTS_DIR)/5_route.odb
