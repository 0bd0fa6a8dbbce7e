# Top pins: points west and records east at the spine with the outer lanes' chains, the rest south
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [[ord::get_db] findMaster vxe_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set lane_pitch [expr {($core_ux - $core_lx - $lane_width) / 3}]
set spine_bottom [expr {$core_ly + $lane_height}]
set spine_top [expr {$core_uy - $lane_height}]
set channel_west [expr {$core_lx + $lane_pitch + $lane_width}]
set channel_east [expr {$core_lx + 2 * $lane_pitch}]

set points {}
set records {}
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set lanes {}
    foreach iterm [[$bterm getNet] getITerms] {
        lappend lanes [[$iterm getInst] getName]
    }
    # The outer lanes' chains come in at the spine's ends. From the central
    # channel their nets crossed the next lane in its edge ring on M2, over
    # the slew limit at any drive.
    switch -glob $name {
        pts_* { lappend points $name }
        rec_* { lappend records $name }
        scan_in* -
        scan_out* {
            if {[lsearch -regexp $lanes {^u_lane[04]$}] >= 0} {
                lappend points $name
            } elseif {[lsearch -regexp $lanes {^u_lane[37]$}] >= 0} {
                lappend records $name
            } else {
                lappend south $name
            }
        }
        default { lappend south $name }
    }
}

set_io_pin_constraint -pin_names $points -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $records -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]
