# Lane pins on the north edge: points west, configuration, clock, reset and test in the middle, records east
set block [ord::get_db_block]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set points {}
set records {}
set middle {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        pt_* { lappend points $name }
        rc_* { lappend records $name }
        default { lappend middle $name }
    }
}

# Each group gets a share of the edge in proportion to its pins.
set total [expr {[llength $points] + [llength $middle] + [llength $records]}]
set step [expr {($core_ux - $core_lx) / $total}]
set west_end [expr {$core_lx + [llength $points] * $step}]
set middle_end [expr {$west_end + [llength $middle] * $step}]

set_io_pin_constraint -pin_names $points -region [format "top:%.3f-%.3f" $core_lx $west_end]
set_io_pin_constraint -pin_names $middle -region [format "top:%.3f-%.3f" $west_end $middle_end]
set_io_pin_constraint -pin_names $records -region [format "top:%.3f-%.3f" $middle_end $core_ux]
