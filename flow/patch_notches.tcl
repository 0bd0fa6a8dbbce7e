# Patching a net's notches between its own via enclosures: a scripted ECO
# stage on the routed, mended database (after flow/mend_routed.tcl).
#
# E8's mend ended with 5 markers of the router's full rule check on one net,
# u_station2/merged[27], the same in each of its last four checks: a stack of
# vias from M3 to M6 whose V4 and V5 enclosures on M5 (46 nm wide, over a
# 24 nm wire) stand 2 nm apart, a notch against the net's own metal (metal
# spacing and end-of-line markers with the one net as both sources). Routing
# the net again gave the same stack, and routing its neighbours as well
# spread the markers (X12). One M5 rectangle over the whole stack, added to
# the net's wire, left the router's check on the whole level with no marker
# (scratch, on E8).
#
# This stage runs the router's check (drt::check_drc, all nets as signal
# nets, on cells of eight rows as in the mend) in a session of its own, and
# for each marker whose sources are one signal net adds to that net's wire a
# rectangle on the marker's layer covering the marker and the box of every
# via of the net with metal on that layer that touches it (a via's box spans
# all its layers: in E8's case V4's M4 and V5's M6 enclosures are 46 nm
# wide, and a rectangle of the enclosures' own 24 nm width on M5 left the
# markers as they were, while the 46 nm one cleared them). Markers between two nets, or
# with no via enclosure at them, are left and counted. It then checks the
# patched level again. It reads PATCH_SOURCE.odb (the hold stage's result
# after the mend, flow/hold_routed.tcl) and writes 5_6_patch.odb and
# 5_route.odb (the source itself where the check finds no
# marker).
set ::vxe_flow [file dirname [file normalize [info script]]]

source $::vxe_flow/routed_eco.tcl

# the markers of a report: {type {nets} layer {x0 y0 x1 y1}} in database units
proc vxe_patch_markers {report units} {
    set markers {}
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
            if {[regexp {(obs|inst|pin|bterm|iterm):} $line]} {
                lappend nets "(other)"
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type [lsort -unique $nets] $layer \
                [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}]]
        } elseif {[string match "*bbox*" $line]} {
            error "Patch: unparsed marker line: $line"
        }
    }
    close $f
    return $markers
}

# the boxes of a net's vias that have metal on a layer, each over all its
# layers, in database units
proc vxe_patch_enclosures {net layer} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set it [odb::dbWirePathItr]
    $it begin $wire
    set path [odb::dbWirePath]
    while {[$it getNextPath $path]} {
        set ps [odb::dbWirePathShape]
        while {[$it getNextShape $ps]} {
            set s [$ps cget -shape]
            if {![$s isVia]} {
                continue
            }
            set via [$s getTechVia]
            if {$via eq "NULL"} {
                set via [$s getVia]
            }
            foreach b [$via getBoxes] {
                if {[$b getTechLayer] ne "NULL" && [[$b getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
                    break
                }
            }
        }
    }
    return $boxes
}

proc vxe_patch_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 >= $bx0 && $bx1 >= $ax0 && $ay1 >= $by0 && $by1 >= $ay0}
}

set source $::env(RESULTS_DIR)/$::env(PATCH_SOURCE).odb
set report [vxe_eco_check Patch 5_6_patch_check1 $source]
read_db $source
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set markers [vxe_patch_markers $report [$block getDbUnitsPerMicron]]
puts "Patch: check 1: [llength $markers] markers"
if {[llength $markers] == 0} {
    puts "Patch: nothing to patch; [file tail $source] handed on"
    file copy -force $source $::env(RESULTS_DIR)/5_6_patch.odb
    file copy -force $source $::env(RESULTS_DIR)/5_route.odb
} else {
    # one rectangle for each net and layer: the markers and the touching
    # enclosures
    set patches [dict create]
    set left 0
    foreach marker $markers {
        lassign $marker type nets layer box
        if {[llength $nets] != 1 || [lindex $nets 0] eq "(other)"} {
            puts "Patch: left: $type on $layer at $box between [join $nets { and }]"
            incr left
            continue
        }
        set net [$block findNet [lindex $nets 0]]
        if {$net eq "NULL" || [$net isSpecial]} {
            puts "Patch: left: $type on $layer at $box, [lindex $nets 0] is not a signal net"
            incr left
            continue
        }
        set cover $box
        set found 0
        foreach enclosure [vxe_patch_enclosures $net $layer] {
            if {[vxe_patch_touch $enclosure $box]} {
                lassign $cover x0 y0 x1 y1
                lassign $enclosure ex0 ey0 ex1 ey1
                set cover [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] \
                    [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
                set found 1
            }
        }
        if {!$found} {
            puts "Patch: left: $type on $layer at $box on [$net getName], no via enclosure there"
            incr left
            continue
        }
        set key [list [$net getName] $layer]
        if {[dict exists $patches $key]} {
            lassign [dict get $patches $key] x0 y0 x1 y1
            lassign $cover cx0 cy0 cx1 cy1
            set cover [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] \
                [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
        }
        dict set patches $key $cover
    }
    dict for {key cover} $patches {
        lassign $key name layer
        lassign $cover x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [[$block findNet $name] getWire]
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
        $encoder end
        puts "Patch: $name: $layer rectangle $cover (database units) added"
    }
    puts "Patch: [dict size $patches] patches, $left markers left"
    set target $::env(RESULTS_DIR)/5_6_patch.odb
    write_db $target
    set report [vxe_eco_check Patch 5_6_patch_check2 $target]
    set after [llength [vxe_patch_markers $report [$block getDbUnitsPerMicron]]]
    puts "Patch: check 2: $after markers"
    file copy -force $target $::env(RESULTS_DIR)/5_route.odb
}
