# Hold gap of a lane timing view at each input: the lane's own paths with the
# constraints' derates against the same paths without them, which is what
# write_timing_model puts in the view's hold arcs. One corner a session, as
# the views are written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GAP_SOURCE).odb
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
set spef $::env(RESULTS_DIR)/$::env(GAP_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set corner [lindex $::env(CORNERS) 0]
puts "view_gap: $::env(GAP_SOURCE), corner $corner, parasitics $parasitics"

# Hold requirement at each input bit: the constraints launch inputs from a
# register's clock arrival inside the lane (the input delay's reference pin),
# which the view leaves out, so the requirement is the input's own arrival
# less the slack of its worst path, the check's required time less the data's
# delay from the pin.
proc hold_requirements {} {
    set requirements [dict create]
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input" || [get_full_name $port] eq "clk_core"} {
            continue
        }
        set paths [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set start [get_property [lindex [get_property $path points] 0] arrival]
        dict set requirements [get_full_name $port] [expr {$start - [get_property $path slack]}]
    }
    return $requirements
}

set derated [hold_requirements]
unset_timing_derate
set plain [hold_requirements]
if {[dict size $derated] == 0 || [dict size $derated] != [dict size $plain]} {
    puts "view_gap: FAIL, [dict size $derated] derated and [dict size $plain] plain inputs timed"
    exit 1
}

# by port name, bits together
set groups [dict create]
dict for {name required} $derated {
    set gap [expr {$required - [dict get $plain $name]}]
    regsub {\[[0-9]+\]$} $name {} group
    if {![dict exists $groups $group] || $gap > [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $gap $name $required [dict get $plain $name]]
    }
}
set worst 0.0
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] gap name required plain_required
    puts [format "view_gap: %-24s gap %5.1f ps (hold requirement %.1f ps derated, %.1f ps plain)" \
        $name $gap $required $plain_required]
    set worst [expr {max($worst, $gap)}]
}
puts [format "view_gap: worst %.1f ps at %s over %d inputs" $worst $corner [dict size $derated]]
