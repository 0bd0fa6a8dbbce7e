# SLVT share of one level's standard cells, read from its database. The
# specification bounds SLVT to 25% of the cells at each level. The cells
# counted are those of flow/report_place.tcl: every instance but the blocks
# (SRAMs, lanes), tap, end and filler cells and tie cells. A counted cell
# whose master names no Vt fails the check, since its share can't be told.
# With SLVT_BREAK set, the fault case, LVT and RVT cells that have an SLVT
# master of the same name are first changed to it in memory, one cell more
# than the limit allows (the file is not written).
set odb $::env(SLVT_ODB)
set limit 25.0
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "slvt_share: no block in $odb"
    exit 1
}
set db [ord::get_db]
set skipped_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
proc counted {master} {
    return [expr {![$master isBlock] && [$master getType] ni $::skipped_types
        && ![string match TIE* [$master getName]]}]
}

if {[info exists ::env(SLVT_BREAK)] && $::env(SLVT_BREAK) ne ""} {
    set total 0
    set slvt_now 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[counted $master]} {
            incr total
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt_now
            }
        }
    }
    # the smallest SLVT count over the limit, as the check reckons it
    set wanted [expr {int(floor($total * $limit / 100.0)) + 1 - $slvt_now}]
    set changed 0
    foreach inst [$block getInsts] {
        if {$changed >= $wanted} {
            break
        }
        set master [$inst getMaster]
        if {![counted $master]} {
            continue
        }
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
            set slvt [$db findMaster ${base}_ASAP7_75t_SL]
            if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
                incr changed
            }
        }
    }
    puts "slvt_share: fault case: $changed cells changed to their SLVT master"
}

set counts {L 0 R 0 SL 0}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown "[$inst getName] ([$master getName])"
    }
}
if {$cells == 0} {
    puts "slvt_share: no standard cell in $odb"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set over [expr {100 * [dict get $counts SL] > $limit * $cells}]
puts [format "slvt_share: %s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d; limit %.0f%%" [$block getName] \
    $cells [dict get $counts SL] $share [dict get $counts L] [dict get $counts R] $limit]
puts [format "slvt_share: SLVT allowed: %d cells" [expr {int(floor($cells * $limit / 100.0))}]]
if {[llength $unknown] > 0} {
    puts "slvt_share: [llength $unknown] cells of no known Vt: [lrange $unknown 0 19]"
    puts "slvt_share: FAIL"
    exit 1
}
if {$over} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
