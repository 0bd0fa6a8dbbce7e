# Placement gate of the flow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# The constraints as written, not the flow's copy, so that every name is checked again.
utl::teeStringBegin
read_sdc $::env(VXE_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA} $line]} {
        lappend failures "constraints: $line"
    }
}

# unconstrained endpoints, with every check_setup check
utl::teeStringBegin
set clean [check_setup -verbose]
set setup_log [utl::teeStringEnd]
if {!$clean} {
    lappend failures "check_setup: [string map {"\n" " "} [string range [string trim $setup_log] 0 400]]"
}

# macros
lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        lappend failures "macro $name lies outside the core"
    }
    foreach {other olx oly oux ouy} $macros {
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macros $name $lx $ly $ux $uy
}

# Standard cells sit on rows only after detailed placement, so before it
# neither their legality nor their reach to the rails is checked.
set grid_options {}
if {$::env(CHECK_STAGE) eq "3_3_place_gp"} {
    set grid_options -floorplanning
} elseif {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $loose]} {
    lappend failures "[llength $loose] supply pins not on a supply net, such as [lrange $loose 0 3]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: pass"
