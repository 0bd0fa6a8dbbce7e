# The ECO lane's marked nets routed again: a scripted stage after the swapped
# lane's route (flow/eco/route_swapped.tcl) and before its routed repair.
#
# On this flow the swapped lane's detailed route came to its stubborn-tile
# iterations with 1 to 5 violations in each of its starts, and held them
# there: in the sixth start, 1 violation from the 7th iteration through the
# 11th, each stubborn-tile iteration taking about half an hour on six
# threads, with up to 64 iterations allowed. So the lane's route stops after
# DETAILED_ROUTE_END_ITERATION iterations, and this stage
#   1. runs the router's full rule check on MARK_SOURCE.odb (every net a
#      signal net, flow/routed_eco.tcl);
#   2. routes the nets that its markers name again, every other net held
#      (flow/route_held.tcl), in a session of its own, and checks again, up
#      to MARK_PASSES checks;
#   3. stops with an error if a marker is left, and otherwise writes the
#      clean database as MARK_TARGET.odb.
# The nets are taken by name, since this session holds no wire of a net that
# a later session routed. The top's fix-up (flow/fixup_routed.tcl) carries
# the same procedure as vxe_fixup_marker_nets; both go to flow/routed_eco.tcl
# when the top's stages next change (moving it now would run them again).
set ::vxe_flow [file normalize [file join [file dirname [info script]] ..]]
source $::vxe_flow/route_held.tcl
source $::vxe_flow/routed_eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {MARK_SOURCE MARK_TARGET MARK_PASSES} {
    if {![info exists ::env($name)]} {
        error "Mark: $name is not set"
    }
}
load_design $::env(MARK_SOURCE).odb 5_route.sdc

# The nets that the check's markers name, by name, special nets left out
# (returns the count of markers and the names); a name that this session
# does not hold stops the stage.
proc vxe_mark_nets {report} {
    set block [ord::get_db_block]
    set names [dict create]
    set markers 0
    set f [open $report]
    foreach line [split [read $f] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "Mark: $report names the net $name, which this session does not hold"
                }
                if {![$net isSpecial]} {
                    dict set names $name 1
                }
            }
        }
    }
    close $f
    return [list $markers [dict keys $names]]
}

set report $::env(REPORTS_DIR)/5_2_mark_drc.rpt
set source $::env(RESULTS_DIR)/$::env(MARK_SOURCE)
set checked $source.odb
set clean 0
for {set pass 1} {$pass <= $::env(MARK_PASSES)} {incr pass} {
    lassign [vxe_mark_nets [vxe_eco_check Mark 5_2_mark_check$pass $checked]] markers names
    puts "Mark: check $pass: $markers markers, [llength $names] nets in them: $names"
    if {$markers == 0} {
        set clean 1
        break
    }
    if {[llength $names] == 0 || $pass == $::env(MARK_PASSES)} {
        break
    }
    set next $::env(RESULTS_DIR)/5_2_mark_pass$pass
    vxe_eco_reroute $source $next $names $report
    set source $next
    set checked ${next}_filled.odb
}
if {!$clean} {
    error "Mark: the router's check still finds $markers markers after $pass checks"
}
# every net with two pins or more has a wire
vxe_eco_session 5_2_mark_wires [join [list "read_db $checked" \
    "set unrouted 0" \
    "foreach net \[\[ord::get_db_block\] getNets\] {" \
    "    if {!\[\$net isSpecial\] && \[\$net getWire\] eq \"NULL\"" \
    "        && \[llength \[\$net getITerms\]\] + \[llength \[\$net getBTerms\]\] > 1} {" \
    "        puts \"Mark: [file tail $checked]: \[\$net getName\] has no wire\"" \
    "        incr unrouted" \
    "    }" \
    "}" \
    "if {\$unrouted > 0} {error \"Mark: \$unrouted nets without wires\"}"] "\n"]
file copy -force $checked $::env(RESULTS_DIR)/$::env(MARK_TARGET).odb
puts "Mark: [file tail $checked] handed on as $::env(MARK_TARGET).odb"
