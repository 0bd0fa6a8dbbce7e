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

# Cells added by the flow (port buffers, repair) sit at the top level
# of the flat database and are counted under the design's own name.
proc unit_of {name} {
    if {[regexp {^([^/]+)/} $name -> unit]} {
        return $unit
    }
    return $::env(DESIGN_NAME)
}

# cells by unit
set units {}
set ties 0
set vt_cells {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[string match TIE* [$master getName]]} {
        incr ties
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
puts "tie cells, not counted above: $ties"

# outline and Vt mix
lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
puts [format "\nOutline %.3f x %.3f um, place density target %s" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $::env(PLACE_DENSITY)]
dict for {vt count} $vt_cells {
    puts [format "%-3s %6d cells, %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}

# timing at the slow corner for setup and the fast one for hold
puts "\nTiming"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
# The timer's own calls answer in seconds.
puts [format "setup worst slack %.1f ps, TNS %.1f ps (slow)" [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts [format "hold worst slack %.1f ps (fast)" [expr {1e12 * [sta::worst_slack_scene $fast min]}]]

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
