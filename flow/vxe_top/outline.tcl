# Top outline from the lane abstract: two rows of four lanes around the spine
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [$db findMaster vxe_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Lanes step on the 0.432 um site and M5 grid and the 2.16 um row and M4
# grid, as the lane's own outline does, so channel and spine round up.
set x_grid 0.432
set y_grid 2.16
set margin 2.16
set lane_pitch [expr {ceil(($lane_width + $::env(TOP_CHANNEL)) / $x_grid) * $x_grid}]
set spine [expr {ceil($::env(TOP_SPINE) / $y_grid) * $y_grid}]

set core_width [expr {3 * $lane_pitch + $lane_width}]
set core_height [expr {2 * $lane_height + $spine}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top outline: lane %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
    $lane_width $lane_height [expr {$lane_pitch - $lane_width}] $spine $die_width $die_height]
