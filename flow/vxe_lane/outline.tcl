# Lane outline from the synthesized cell area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set utilization $::env(LANE_UTILIZATION)
set keepout $::env(LANE_KEEPOUT)

# Die and core edges sit on a 2.16 um grid vertically (rows and M4 tracks)
# and 0.432 um horizontally (sites and M5 tracks), so the macros and pins
# land on tracks and the lane steps cleanly in the top.
set y_grid 2.16
set x_grid 0.432
set margin 2.16

# cell area, each flop counted as its scan twin
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram $master
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQNx(\d)_} $name {SDFHx\1_} twin_name]} {
        set master [$db findMaster $twin_name]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# two stacks of two SRAMs with their keep-outs
set stack_width [expr {double([$sram getWidth]) / $dbu}]
set stack_height [expr {2.0 * [$sram getHeight] / $dbu + $::env(LANE_STACK_GAP)}]
set stack_area [expr {($stack_width + $keepout) * ($stack_height + $keepout)}]

# Core sized for the utilization, at least 40 rows above the stacks for the
# logic under the pins
set core_area [expr {$cell_area / $utilization + 2 * $stack_area}]
set min_height [expr {$stack_height + $keepout + 10.8}]
set core_height [expr {max($min_height, sqrt($core_area))}]
set core_height [expr {ceil($core_height / $y_grid) * $y_grid}]
set core_width [expr {ceil($core_area / $core_height / $x_grid) * $x_grid}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Lane outline: %.1f um2 of cells (%d flops as scan flops), die %.3f x %.3f um, core %.3f x %.3f um" \
    $cell_area $flops $die_width $die_height $core_width $core_height]
