# Lane before the clock tree: the shared set-up, then clock gates to their registers
source [file join [file dirname [info script]] .. pre_cts.tcl]

# The 40 gates of the weight and bias words sit together beside the
# configuration decoder, and with the roots of their subtrees they filled one
# spot that detailed routing could not clear. Each gate moves toward the
# middle of the registers it clocks, next to the tree it drives. Every weight
# and bias word is bit-sliced across the whole multiplier, so those middles
# coincide: moved there alone, the 40 gates came to one 4 x 8 um spot (24 in
# one 4 x 4 um bin, R7) and the spot came back. So each gate takes its own
# slot of a grid (3.0 um by 8 rows), the free slot nearest its middle.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slot_x [expr {round(3.0 * $dbu)}]
set slot_y [expr {round(8 * 0.27 * $dbu)}]
set gates {}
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
        lappend gates [list $inst $sinks [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
    }
}
# The gates with most registers choose first; names break ties.
set gates [lsort -command {apply {{a b} {
    set d [expr {[lindex $b 1] - [lindex $a 1]}]
    if {$d != 0} { return $d }
    return [string compare [[lindex $a 0] getName] [[lindex $b 0] getName]]
}}} $gates]
array set taken {}
set moved 0
set displaced 0
foreach gate $gates {
    lassign $gate inst sinks x y
    set best {}
    for {set r 0} {$best eq "" || $r <= [lindex $best 0] + 1} {incr r} {
        for {set i -$r} {$i <= $r} {incr i} {
            for {set j -$r} {$j <= $r} {incr j} {
                if {max(abs($i), abs($j)) != $r} {
                    continue
                }
                set sx [expr {round(double($x) / $slot_x) + $i}]
                set sy [expr {round(double($y) / $slot_y) + $j}]
                if {[info exists taken($sx,$sy)]} {
                    continue
                }
                set d [expr {hypot($sx * $slot_x - $x, $sy * $slot_y - $y)}]
                if {$best eq "" || $d < [lindex $best 1]} {
                    set best [list $r $d $sx $sy]
                }
            }
        }
    }
    lassign $best r d sx sy
    set taken($sx,$sy) 1
    if {$r > 0} {
        incr displaced
    }
    $inst setLocation [expr {$sx * $slot_x}] [expr {$sy * $slot_y}]
    incr moved
}
detailed_placement
puts "Clock gates: $moved moved to their registers, $displaced of them to a neighbouring slot"
