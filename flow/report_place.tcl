# Figures of a placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(VXE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells added by the flow (port buffers, repair, the clock tree) sit at the
# top level of the flat database and are counted under the design's own name.
# A clock buffer's name holds an escaped slash, which is no hierarchy.
proc unit_of {name} {
    if {[regexp {^([^/\\]+)/} $name -> unit]} {
        return $unit
    }
    return $::env(DESIGN_NAME)
}

# cells by unit
set units {}
set ties 0
set tie_area 0.0
set vt_cells {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[string match TIE* [$master getName]]} {
        incr ties
        set tie_area [expr {$tie_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set flop [string match SDF* [$master getName]]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0 0}
    }
    lassign [dict get $units $unit] count unit_area flops
    dict set units $unit [list [incr count] [expr {$unit_area + $area}] [expr {$flops + $flop}]]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr vt_cells $vt
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
puts "\nCells by unit"
puts [format "%-24s %8s %10s %8s" unit cells "area um2" flops]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area flops
    puts [format "%-24s %8d %10.1f %8d" $unit $count $area $flops]
}
puts [format "%-24s %8d %10.1f" total $cells $cell_area]
puts [format "tie cells, not counted above: %d (%.1f um2)" $ties $tie_area]

# outline and Vt mix
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
puts [format "\nOutline %.3f x %.3f um, core %.3f x %.3f um, place density target %s" \
    [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $::env(PLACE_DENSITY)]
dict for {vt count} $vt_cells {
    puts [format "%-4s %6d cells, %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}

# Area of a union of boxes within a clip box, by vertical slabs
proc union_area {boxes clip} {
    lassign $clip clip_lx clip_ly clip_ux clip_uy
    set clipped {}
    foreach box $boxes {
        lassign $box lx ly ux uy
        set lx [expr {max($lx, $clip_lx)}]
        set ly [expr {max($ly, $clip_ly)}]
        set ux [expr {min($ux, $clip_ux)}]
        set uy [expr {min($uy, $clip_uy)}]
        if {$lx < $ux && $ly < $uy} {
            lappend clipped [list $lx $ly $ux $uy]
        }
    }
    set edges {}
    foreach box $clipped {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$high > $top} {
                set covered [expr {$covered + $high - max($low, $top)}]
                set top $high
            }
        }
        set area [expr {$area + ($x1 - $x0) * $covered}]
    }
    return $area
}

# Utilization: standard cells, ties included and taps not, over the core
# less the macros with their halos and the placement blockages
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend taken [list [expr {[$box xMin] / double($dbu) - $::env(MACRO_ROWS_HALO_X)}] \
            [expr {[$box yMin] / double($dbu) - $::env(MACRO_ROWS_HALO_Y)}] \
            [expr {[$box xMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}] \
            [expr {[$box yMax] / double($dbu) + $::env(MACRO_ROWS_HALO_Y)}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [list $core_lx $core_ly $core_ux $core_uy]
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - [union_area $taken $core]}]
puts [format "utilization %.1f%% (%.1f um2 of cells over %.1f um2 free)" \
    [expr {100 * ($cell_area + $tie_area) / $free_area}] [expr {$cell_area + $tie_area}] $free_area]

# top: channels between neighbouring lanes and the spine between the rows
if {$::env(DESIGN_NAME) eq "vxe_top"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vxe_lane"} {
            set box [$inst getBBox]
            dict set lanes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    foreach {row first} {lower 0 upper 4} {
        set channels {}
        for {set column 0} {$column < 3} {incr column} {
            set west [dict get $lanes u_lane[expr {$first + $column}]]
            set east [dict get $lanes u_lane[expr {$first + $column + 1}]]
            lappend channels [format %.3f [expr {[lindex $east 0] - [lindex $west 2]}]]
        }
        puts "channels of the $row row, west to east: [join $channels {, }] um"
    }
    set spine_bottom [tcl::mathfunc::max {*}[lmap column {0 1 2 3} {lindex [dict get $lanes u_lane$column] 3}]]
    set spine_top [tcl::mathfunc::min {*}[lmap column {4 5 6 7} {lindex [dict get $lanes u_lane$column] 1}]]
    puts [format "spine height %.3f um" [expr {$spine_top - $spine_bottom}]]
}

# timing at the slow corner for setup and the fast one for hold
puts "\nTiming"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
# The timer's own calls answer in seconds.
puts [format "setup worst slack %.1f ps, TNS %.1f ps (slow)" [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "hold worst slack %.1f ps, TNS %.1f ps (fast)" [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]

# electrical limits
foreach check {max_slew max_capacitance max_fanout} {
    utl::redirectStringBegin
    report_check_types -$check -violators
    set violators [utl::redirectStringEnd]
    puts "$check violations: [regexp -all {VIOLATED} $violators]"
    foreach line [lrange [lsearch -all -inline [split $violators "\n"] *VIOLATED*] 0 4] {
        puts "    $line"
    }
}

# The worst paths, each with the units it crosses and the cells on it
proc cell_kind {master} {
    regsub {_ASAP7_75t_.*$} $master {} kind
    regsub {x[0-9p]+[a-z]*$} $kind {} kind
    return $kind
}
puts "\nWorst setup paths (slow)"
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set path_units {}
    set kinds {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output" || [get_full_name $inst] eq ""} {
            continue
        }
        set unit [unit_of [get_full_name $inst]]
        if {[lindex $path_units end] ne $unit} {
            lappend path_units $unit
        }
        dict incr kinds [cell_kind [get_property $inst ref_name]]
    }
    puts [format "%8.1f ps  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts "           units: [join $path_units { > }]"
    puts "           cells: [join [lmap {kind count} $kinds {string cat $kind x $count}] {, }]"
}

# Overflow estimate from a global route of the placed cells, not kept
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {[regexp {Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> usage overflow]} {
    puts "\nGlobal route estimate: $usage% of the routing resources used, overflow $overflow"
}
