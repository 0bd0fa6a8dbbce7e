# Clock tree set-up
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# and above, and M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers that talk to them. The clock pins of the masters in
# VXE_CTS_DETACH leave the net here and are hung on the register tree after
# it is built (post_cts.tcl).
set ::vxe_macro_clocks {}
set detach {}
if {[info exists ::env(VXE_CTS_DETACH)]} {
    set detach $::env(VXE_CTS_DETACH)
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $detach [$master getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend ::vxe_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Clock tree: [llength $::vxe_macro_clocks] macro clock pins held off the tree"
