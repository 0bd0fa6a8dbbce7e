# SRAM keep-outs, then taps and end caps on the rows cut around them
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Each stack's SRAMs abut, so one blockage covers the pair and its keep-out.
set stacks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend stacks [$box xMin] [list [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {x boxes} $stacks {
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    odb::dbBlockage_create $block [expr {$x - $keepout}] [expr {$y0 - $keepout}] \
        [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]
}

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
