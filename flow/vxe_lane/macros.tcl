# SRAM stacks: pair A on the west edge (MY), pair B on the east edge (R0), pins facing the logic
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout $::env(MACRO_ROWS_HALO_X)
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set master [[lindex $srams 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# The east stack sits on the last whole site so that its rows end cleanly.
set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set west_x $core_lx
set east_x [expr {$core_lx + floor(($core_ux - $width - $core_lx) / $site) * $site}]
# The upper SRAM's first read-data pin lies 48 nm above its lower edge, so
# stacked flush its wire broke M4 spacing to the lower SRAM's obstruction.
# The gap is a whole number of M4 pitches, so both keep their pins on track.
set lower_y $core_ly
set upper_y [expr {$core_ly + $height + $::env(LANE_STACK_GAP)}]

foreach inst $srams {
    set name [$inst getName]
    switch -glob $name {
        *sram_a0* { place_macro -macro_name $name -location [list $west_x $lower_y] -orientation MY -exact }
        *sram_a1* { place_macro -macro_name $name -location [list $west_x $upper_y] -orientation MY -exact }
        *sram_b0* { place_macro -macro_name $name -location [list $east_x $lower_y] -orientation R0 -exact }
        *sram_b1* { place_macro -macro_name $name -location [list $east_x $upper_y] -orientation R0 -exact }
        default { error "unexpected macro $name" }
    }
    $inst setPlacementStatus FIRM
}
