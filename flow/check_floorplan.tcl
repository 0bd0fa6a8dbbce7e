# Floorplan and scan targets on a placed database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set failures {}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# A net is tied when a tie cell drives it, directly or through buffers.
proc tied {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# targets of the floorplan
set utilization_target 0.56
set keepout 2.0
set max_layer [dict get {vxe_lane M6 vxe_top M7} $design]

lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
    lappend failures "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $max_layer"
}
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]

# lane: SRAM stacks, grouped by their west edge
set stacks {}
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set west [expr {$centre < ($die_lx + $die_ux) / 2}]
    if {$design eq "vxe_lane"} {
        if {[string match *sram_a* $name] && ($orient ne "MY" || !$west)} {
            lappend failures "macro $name has orientation $orient on the [expr {$west ? "west" : "east"}] side, planned MY west"
        }
        if {[string match *sram_b* $name] && ($orient ne "R0" || $west)} {
            lappend failures "macro $name has orientation $orient on the [expr {$west ? "west" : "east"}] side, planned R0 east"
        }
    }
    if {$design eq "vxe_lane"} {
        dict lappend stacks [$box xMin] [list [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict set lanes $name [list $orient [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# top: lane k in the lower row (R0) under lane k + 4 (MX), channels of 10 to 12 um
if {$design eq "vxe_top"} {
    for {set column 0} {$column < 4} {incr column} {
        set lower u_lane$column
        set upper u_lane[expr {$column + 4}]
        if {![dict exists $lanes $lower] || ![dict exists $lanes $upper]} {
            lappend failures "$lower or $upper is missing"
            continue
        }
        lassign [dict get $lanes $lower] lower_orient lower_lx lower_ly lower_ux lower_uy
        lassign [dict get $lanes $upper] upper_orient upper_lx upper_ly upper_ux upper_uy
        if {$lower_orient ne "R0" || $upper_orient ne "MX"} {
            lappend failures "$lower is $lower_orient and $upper is $upper_orient, planned R0 and MX"
        }
        if {abs($lower_lx - $upper_lx) > 0.001 || $upper_ly <= $lower_uy} {
            lappend failures "$lower does not stand under $upper"
        }
        if {$column > 0} {
            set channel [expr {$lower_lx - [lindex [dict get $lanes u_lane[expr {$column - 1}]] 3]}]
            if {$channel < 10.0 || $channel > 12.0} {
                lappend failures [format "channel west of %s is %.3f um, planned 10 to 12" $lower $channel]
            }
        }
    }
    if {[dict size $lanes] == 8} {
        set spine_bottom [lindex [dict get $lanes u_lane0] 4]
        set spine_top [lindex [dict get $lanes u_lane4] 2]
        set channel_west [lindex [dict get $lanes u_lane1] 3]
        set channel_east [lindex [dict get $lanes u_lane2] 1]
        puts [format "spine %.3f um, central channel %.3f um" [expr {$spine_top - $spine_bottom}] [expr {$channel_east - $channel_west}]]
    }
}

# keep-outs: a blockage over each stack and its margin, and no cell inside it
set keepout_boxes {}
dict for {x boxes} $stacks {
    set lx [microns $x]
    set ly [microns [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]]
    set ux [microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]]
    set uy [microns [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $lx - $keepout + 0.001 && [microns [$box yMin]] <= $ly - $keepout + 0.001
            && [microns [$box xMax]] >= $ux + $keepout - 0.001 && [microns [$box yMax]] >= $uy + $keepout - 0.001} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend failures [format "no %.1f um keep-out blockage around the stack at x = %.3f" $keepout $lx]
    }
    lappend keepout_boxes [list [expr {$lx - $keepout}] [expr {$ly - $keepout}] [expr {$ux + $keepout}] [expr {$uy + $keepout}]]
}

# standard cells: keep-outs and, for the lane, utilization
set cell_area 0.0
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]
    foreach keep $keepout_boxes {
        lassign $keep klx kly kux kuy
        if {$lx < $kux - 0.001 && $klx < $ux - 0.001 && $ly < $kuy - 0.001 && $kly < $uy - 0.001} {
            lappend intruders [$inst getName]
        }
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set cell_area [expr {$cell_area + ($ux - $lx) * ($uy - $ly)}]
}
# Global placement treats a blockage as density only, so cells straddle the
# keep-out edges until legalization moves them out. Intruders count from
# detailed placement on.
if {$::env(CHECK_STAGE) ne "3_3_place_gp" && [llength $intruders]} {
    lappend failures "[llength $intruders] cells inside SRAM keep-outs, such as [lrange $intruders 0 3]"
}

# Utilization counts the core less the stacks with their keep-outs and the
# lanes with their halos. Repair buffers come after the outline is sized, so
# the window is wider upwards.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set lane_boxes {}
dict for {name box} $lanes {
    lassign $box orient lx ly ux uy
    lappend lane_boxes [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
foreach keep [concat $keepout_boxes $lane_boxes] {
    lassign $keep klx kly kux kuy
    set width [expr {min($kux, $core_ux) - max($klx, $core_lx)}]
    set height [expr {min($kuy, $core_uy) - max($kly, $core_ly)}]
    set free_area [expr {$free_area - $width * $height}]
}
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2)" [expr {100 * $utilization}] $cell_area $free_area]
if {$design eq "vxe_lane" && ($utilization < $utilization_target - 0.02 || $utilization > $utilization_target + 0.08)} {
    lappend failures [format "utilization %.1f%%, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}

# Lane pins sit on the north edge, points west, records east and the rest
# between. Top pins: points west and records east at the spine, the rest south
# at the central channel.
set groups {points {} middle {} records {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            lappend failures "pin $name is not placed"
            continue
        }
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {!$supply && [$layer getRoutingLevel] > $max_level} {
                lappend failures "pin $name on [$layer getName], above $max_layer"
            }
            if {$supply && $design eq "vxe_lane" && [$layer getName] ne "M6"} {
                lappend failures "supply pin $name on [$layer getName], planned M6"
            }
        }
    }
    if {$supply} {
        continue
    }
    set box [$bterm getBBox]
    if {$design eq "vxe_top"} {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch -glob $name {
            pts_* { set edge [expr {abs([microns [$box xMin]] - $die_lx) < 0.001 && $y > $spine_bottom && $y < $spine_top}] }
            rec_* { set edge [expr {abs([microns [$box xMax]] - $die_ux) < 0.001 && $y > $spine_bottom && $y < $spine_top}] }
            default { set edge [expr {abs([microns [$box yMin]] - $die_ly) < 0.001 && $x > $channel_west && $x < $channel_east}] }
        }
        if {!$edge} {
            lappend failures "pin $name is off its planned edge and group"
        }
        continue
    }
    if {abs([microns [$box yMax]] - $die_uy) > 0.001} {
        lappend failures "pin $name is not on the north edge"
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    switch -glob $name {
        pt_* { dict lappend groups points $x }
        rc_* { dict lappend groups records $x }
        default { dict lappend groups middle $x }
    }
}
if {$design eq "vxe_lane"} {
    set order {points middle records}
    foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
        set west_end [tcl::mathfunc::max {*}[dict get $groups $west]]
        set east_start [tcl::mathfunc::min {*}[dict get $groups $east]]
        if {$west_end >= $east_start} {
            lappend failures [format "%s pins reach x = %.3f, past the %s pins from x = %.3f" $west $west_end $east $east_start]
        }
    }
}

# Scan: every flop a scan flop, its enable fed from scan_en through buffers
# only. The reset synchronizers alone keep plain flops, since their reset is
# asynchronous and no scan flop has one.
set scan_port [$block findBTerm scan_en]
set flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    if {[string match *u_reset_sync* [$inst getName]]} {
        continue
    }
    incr flops
    if {![string match SDFH* $master_name]} {
        lappend failures "[$inst getName] is a $master_name, not a scan flop"
        continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [lsearch -exact [$net getBTerms] $scan_port] < 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        lappend failures "scan enable of [$inst getName] does not come from scan_en"
    }
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL"} {
        lappend failures "scan input of [$inst getName] is open"
    } elseif {[tied $scan_net]} {
        lappend failures "scan input of [$inst getName] is tied, not on a chain"
    }
}
puts "scan flops: $flops"

# every scan output driven by a chain
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && ([$bterm getNet] eq "NULL" || [tied [$bterm getNet]])} {
        lappend failures "[$bterm getName] is not driven by a chain"
    }
}

foreach failure [lrange $failures 0 39] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
