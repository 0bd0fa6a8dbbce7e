# Held nets for the routed repair's changed-net mode (flow/repair_routed.tcl),
# sourced by the repair and by its routing passes in sessions of their own.
# Every routed signal net but those to be routed is made special for the
# detailed route, with its wire's shapes copied into a special wire, so that
# the router takes it as fixed; the copies then go and the net is a signal
# net again with its own wire and guides.

proc vxe_hold {} {
    set block [ord::get_db_block]
    set held {}
    set shapes 0
    set length 0
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        # the copies take the shape type NONE: no ring, stripe or followpin
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $ps]} {
                set shape [odb::dbWirePathShape_shape_get $ps]
                if {[$shape isVia]} {
                    # the via's origin from its placed box and its own box
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set vbox [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$vbox xMin]}] \
                        [expr {[$shape yMin] - [$vbox yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        # The router takes the wires of special nets too, so the net's own
        # wire stays apart until the route is done. The routed database's
        # guides of a held net stop the router (DRT-0218), so they are kept
        # aside as well and put back with the wire, for a later pass.
        set wire [$net getWire]
        incr length [$wire length]
        $wire detach
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        $net setSpecial
        lappend held $net $wire $guides
    }
    # The routed database's access points, kept from its own route, crashed
    # the router as it wrote the new ones back (dbITerm::setAccessPoint,
    # signal 11), so they go and the router finds the changed pins' again.
    set indices [dict create]
    foreach inst [$block getInsts] {
        dict set indices [$inst getPinAccessIdx] 1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach index [dict keys $indices] {
                        if {$index >= 0} {
                            $mpin clearPinAccess $index
                        }
                    }
                }
            }
        }
    }
    puts "Repair: [expr {[llength $held] / 3}] nets held with $shapes shapes, wire length $length"
    return [list $held $length]
}

proc vxe_release {hold} {
    lassign $hold held length
    set after 0
    foreach {net wire guides} $held {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "Repair: the router wired the held net [$net getName]"
        }
        $wire attach $net
        foreach saved $guides {
            lassign $saved layer via_layer box congested term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr after [[$net getWire] length]
    }
    if {$after != $length} {
        error "Repair: held nets' wire length $length before the route, $after after"
    }
}

# Held nets that a marker of the router names, from its report: "srcs:" lines
# list the shapes' owners as net:NAME.
proc vxe_marker_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set markers 0
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set nets $name $net
                }
            }
        }
    }
    close $f
    return [list $markers [dict values $nets]]
}
