# Lane before the clock tree: the shared set-up, then clock gates to their registers
source [file join [file dirname [info script]] .. pre_cts.tcl]

# The 40 gates of the weight and bias words sit together beside the
# configuration decoder, and with the roots of their subtrees they filled one
# spot that detailed routing could not clear. Each gate moves to the middle of
# the registers it clocks, next to the tree it drives.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks > 0} {
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        incr moved
    }
}
detailed_placement
puts "Clock gates: $moved moved to their registers"
