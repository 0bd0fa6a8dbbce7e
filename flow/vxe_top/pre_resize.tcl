# Registers into the spine, then repeaters on long wires, before sizing

# Registers into the spine
# The top's registers belong in the spine between the two rows of lanes.
# Global placement put the core reset synchronizer's two flops by their pin
# on the die's bottom edge, 115 um below the spine, and the tree builder's
# H-tree, which covers the box of its sinks, then spread over the lower row
# of lanes: its branch points were pushed into the central channel and the
# spine's west end was reached by a detour (clean-checkout run, fifth start:
# register-tree leaves from 556 to 810 ps, port registers up to 129 ps after
# their mean, where sign-off allows 50). A register of the core clock
# (VXE_SPINE_CLOCK) that lies more than VXE_SPINE_MARGIN um outside the
# spine moves to the spine's nearest edge, at the same x, before sizing and
# legalization. The configuration slave's registers stay by their ports on
# the bottom edge: clk_cfg has a tree of its own there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_mid [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set low -1
set high -1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $die_mid} {
        if {$low < 0 || [$box yMax] > $low} { set low [$box yMax] }
    } elseif {[$box yMin] > $die_mid} {
        if {$high < 0 || [$box yMin] < $high} { set high [$box yMin] }
    }
}
if {$low < 0 || $high < 0 || $high <= $low} {
    error "pre_resize: no spine between two rows of blocks"
}
set margin [expr {round($::env(VXE_SPINE_MARGIN) * $dbu)}]
set moved 0
foreach iterm [[[$block findBTerm $::env(VXE_SPINE_CLOCK)] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst isFixed]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y + [$master getHeight] < $low - $margin} {
        set to [expr {$low + [$master getHeight]}]
    } elseif {$y > $high + $margin} {
        set to [expr {$high - 2 * [$master getHeight]}]
    } else {
        continue
    }
    $inst setLocation $x $to
    puts [format "Spine: %s from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($to) / $dbu}]]
    incr moved
}
puts [format "Spine: y %.1f to %.1f um, %d registers moved into it" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $moved]

# Long wires get repeaters before sizing
# The scan inputs from the south edge and the record wires between stations
# run up to 190 um. Placement's wire estimate (32 ohm/um, no coupling) saw
# them within the slew limit, while routed on M2 to M4 with their neighbours
# they reached 330 ps (closure top R8). At 100 um a wire alone stays near
# 130 ps on M2, which leaves the rest of the limit to its driver.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(VXE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
