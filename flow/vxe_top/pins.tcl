# Top pins: points west and records east at the spine, the rest south at the central channel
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
    switch -glob [$bterm getName] {
        pts_* { lappend points [$bterm getName] }
        rec_* { lappend records [$bterm getName] }
        default { lappend south [$bterm getName] }
    }
}

set_io_pin_constraint -pin_names $points -region [format "left:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $records -region [format "right:%.3f-%.3f" $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $channel_west $channel_east]
