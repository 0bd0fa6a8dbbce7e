# Lanes: k in the lower row (R0), k + 4 above it (MX), every north edge facing the spine
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set lane [[ord::get_db] findMaster vxe_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set lane_pitch [expr {($core_ux - $core_lx - $lane_width) / 3}]
set upper_y [expr {$core_uy - $lane_height}]

for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_lx + $column * $lane_pitch}]
    place_macro -macro_name u_lane$column -location [list $x $core_ly] -orientation R0 -exact
    place_macro -macro_name u_lane[expr {$column + 4}] -location [list $x $upper_y] -orientation MX -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
