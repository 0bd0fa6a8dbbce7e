# Port buffers to their pins, after global placement
# Repair never touches the net between a port and its buffer, and global
# placement may leave the buffer far inside (the top's rec_tuser[1] reached
# 260 ps of slew over 133 um). With each buffer at its pin, the long wire lies
# on the inner side, where repair buffers it, and legalization moves the
# buffers only a few sites.
global_connect
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy

set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $height / 2}]
    set x [expr {min(max($x, $core_lx), $core_ux - $width)}]
    set y [expr {min(max($y, $core_ly), $core_uy - $height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
}
puts "Port buffers: $moved moved to their pins"
