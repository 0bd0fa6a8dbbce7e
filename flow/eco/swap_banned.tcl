# Banned cells of the kit update replaced on the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The database is read apart from the timer, whose swap callback compares
# the timing arcs of the old and new cells and crashes on a cell missing
# from the loaded Liberty, as every banned cell is.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
set block [[$db getChip] getBlock]

set channel [open $::env(ECO_BANNED)]
set banned [dict create]
foreach name [regexp -all -inline {\S+} [read $channel]] {
    dict set banned $name 1
}
close $channel

# Liberty text
# The banned cells are gone from the loaded Liberty, so their pins,
# functions and state groups are read from the installed files of the same
# names. The timer does not show a loaded cell's state group either; that
# comes from the loaded file.
set corner [lindex $::env(CORNERS) 0]
set loaded_files $::env([string toupper $corner]_LIB_FILES)
set installed_files {}
foreach path $loaded_files {
    lappend installed_files $::env(PLATFORM_DIR)/lib/NLDM/[file tail $path]
}
set liberty_texts [dict create]

proc vxe_liberty_text {path} {
    if {![dict exists $::liberty_texts $path]} {
        set channel [open $path rb]
        if {[file extension $path] eq ".gz"} {
            zlib push gunzip $channel
        }
        dict set ::liberty_texts $path [read $channel]
        close $channel
    }
    return [dict get $::liberty_texts $path]
}

proc vxe_text_cell {paths name} {
    foreach path $paths {
        set text [vxe_liberty_text $path]
        if {![regexp -indices "\\scell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text found]} {
            continue
        }
        set start [lindex $found 1]
        if {[regexp -indices -start $start {\scell\s*\(} $text next]} {
            set body [string range $text $start [lindex $next 0]]
        } else {
            set body [string range $text $start end]
        }
        set marks [regexp -all -indices -inline {\s(?:pin|ff|latch)\s*\(} $body]
        lappend marks [list [string length $body] 0]
        set pins [dict create]
        set state {}
        for {set index 0} {$index < [llength $marks] - 1} {incr index} {
            set part [string range $body [lindex $marks $index 0] [lindex $marks $index+1 0]]
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $part -> pin]} {
                regexp {\sdirection\s*:\s*"?(\w+)} $part -> direction
                set function ""
                regexp {\sfunction\s*:\s*"([^"]*)"} $part -> function
                dict set pins $pin [list $direction $function]
            } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $part \
                          -> kind first second attributes]} {
                set values [dict create]
                foreach {-> key value} [regexp -all -inline {(\w+)\s*:\s*"([^"]*)"} $attributes] {
                    if {$key ne "power_down_function"} {
                        dict set values $key $value
                    }
                }
                set state [list $kind [list $first $second] $values]
            }
        }
        return [dict create pins $pins state $state]
    }
    return {}
}

set banned_descriptions [dict create]
proc vxe_describe_banned {name} {
    if {![dict exists $::banned_descriptions $name]} {
        set description [vxe_text_cell $::installed_files $name]
        if {$description eq ""} {
            error "Swap: $name is in none of the installed Liberty files"
        }
        dict set ::banned_descriptions $name $description
    }
    return [dict get $::banned_descriptions $name]
}

proc vxe_describe_loaded {cell} {
    # the timer makes the state variables of a flop or latch internal ports
    set pins [dict create]
    set sequential 0
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set direction [get_property $port direction]
        if {$direction eq "internal"} {
            set sequential 1
        } elseif {![$port is_pwr_gnd]} {
            dict set pins [get_name $port] [list $direction [$port function]]
        }
    }
    $ports finish
    set state {}
    if {$sequential} {
        set library [[$cell liberty_library] name]
        set paths [lsearch -all -inline -glob $::loaded_files */$library.lib*]
        if {$paths eq ""} {
            set paths $::loaded_files
        }
        set description [vxe_text_cell $paths [get_name $cell]]
        if {$description eq ""} {
            error "Swap: [get_name $cell] is in none of the loaded Liberty files"
        }
        set state [dict get $description state]
    }
    return [dict create pins $pins state $state]
}

# Function equality by truth table
proc vxe_expression {function} {
    set expression ""
    set last ""
    foreach token [regexp -all -inline {[A-Za-z_]\w*|[01]|[!()*&+|^]|\S} $function] {
        if {[regexp {^([A-Za-z_]\w*|[01]|\(|!)$} $token] && $last in {operand close}} {
            append expression " && "
        }
        switch -regexp -- $token {
            {^[A-Za-z_]} { append expression "\$value($token)"; set last operand }
            {^[01]$} { append expression $token; set last operand }
            {^\($} { append expression "("; set last open }
            {^\)$} { append expression ")"; set last close }
            {^!$} { append expression "!"; set last operator }
            {^[*&]$} { append expression " && "; set last operator }
            {^[+|]$} { append expression " || "; set last operator }
            {^\^$} { append expression " ^ "; set last operator }
            default { error "Swap: cannot read the function $function" }
        }
    }
    return $expression
}

proc vxe_same_function {first second} {
    set names [lsort -unique [concat [regexp -all -inline {[A-Za-z_]\w*} $first] \
                                  [regexp -all -inline {[A-Za-z_]\w*} $second]]]
    set left [vxe_expression $first]
    set right [vxe_expression $second]
    for {set row 0} {$row < (1 << [llength $names])} {incr row} {
        set bit 0
        foreach name $names {
            set value($name) [expr {($row >> $bit) & 1}]
            incr bit
        }
        if {[expr !!($left)] != [expr !!($right)]} {
            return 0
        }
    }
    return 1
}

proc vxe_outputs {description} {
    set outputs {}
    dict for {pin entry} [dict get $description pins] {
        if {[lindex $entry 0] eq "output"} {
            lappend outputs $pin
        }
    }
    return $outputs
}

proc vxe_same_pins {old new} {
    set old_pins [dict get $old pins]
    set new_pins [dict get $new pins]
    if {[lsort [dict keys $old_pins]] ne [lsort [dict keys $new_pins]]} {
        return 0
    }
    dict for {pin entry} $old_pins {
        if {[lindex $entry 0] ne [lindex [dict get $new_pins $pin] 0]} {
            return 0
        }
    }
    return 1
}

proc vxe_equivalent {old new} {
    if {![vxe_same_pins $old $new]} {
        return 0
    }
    foreach pin [vxe_outputs $old] {
        set old_function [lindex [dict get $old pins $pin] 1]
        set new_function [lindex [dict get $new pins $pin] 1]
        if {$old_function eq "" || $new_function eq "" || ![vxe_same_function $old_function $new_function]} {
            return 0
        }
    }
    set old_state [dict get $old state]
    set new_state [dict get $new state]
    if {[llength $old_state] != [llength $new_state]} {
        return 0
    }
    if {$old_state eq ""} {
        return 1
    }
    lassign $old_state old_kind old_variables old_values
    lassign $new_state new_kind new_variables new_values
    if {$old_kind ne $new_kind || $old_variables ne $new_variables
        || [lsort [dict keys $old_values]] ne [lsort [dict keys $new_values]]} {
        return 0
    }
    dict for {key value} $old_values {
        if {![vxe_same_function $value [dict get $new_values $key]]} {
            return 0
        }
    }
    return 1
}

# the new cell drives the old output through an inverter
proc vxe_complement {old new} {
    set outputs [vxe_outputs $old]
    if {[dict get $old state] ne "" || [dict get $new state] ne "" || [llength $outputs] != 1
        || ![vxe_same_pins $old $new]} {
        return 0
    }
    set pin [lindex $outputs 0]
    set new_function [lindex [dict get $new pins $pin] 1]
    return [expr {$new_function ne "" && [vxe_same_function "!([lindex [dict get $old pins $pin] 1])" $new_function]}]
}

proc vxe_inverter {description} {
    set pins [dict get $description pins]
    return [expr {[dict size $pins] == 2 && [dict get $description state] eq ""
                  && [llength [vxe_outputs $description]] == 1
                  && [vxe_complement [dict create pins [dict create A {input ""} Y {output A}] state {}] $description]}]
}

# Legal cells by query
proc vxe_vt {name} {
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    return $vt
}

proc vxe_stem {name} {
    regsub {_ASAP7_75t_\w+$} $name "" stem
    return $stem
}

set legal_cells [dict create]
proc vxe_legal_cells {vt} {
    if {[dict exists $::legal_cells $vt]} {
        return [dict get $::legal_cells $vt]
    }
    set cells [dict create]
    foreach cell [get_lib_cells -quiet */*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {[dict exists $cells $name] || [dict exists $::banned $name] || [get_property $cell dont_use]
            || [$::db findMaster $name] eq "NULL"} {
            continue
        }
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set name ""
            }
        }
        if {$name eq ""} {
            continue
        }
        dict set cells $name [list [get_property $cell area] [vxe_describe_loaded $cell]]
    }
    dict set ::legal_cells $vt $cells
    return $cells
}

proc vxe_smallest {cells names} {
    set best ""
    foreach name $names {
        if {$best eq "" || [lindex [dict get $cells $name] 0] < [lindex [dict get $cells $best] 0]} {
            set best $name
        }
    }
    return $best
}

# Each Vt in turn, the cell's own first: the same cell there, else the
# smallest equivalent, else the smallest complement and inverter.
proc vxe_replacement {name} {
    set old [vxe_describe_banned $name]
    set vt [vxe_vt $name]
    set order [list $vt]
    foreach other {L R SL} {
        if {$other ni $order} {
            lappend order $other
        }
    }
    foreach candidate_vt $order {
        set cells [vxe_legal_cells $candidate_vt]
        set equivalents {}
        set complements {}
        set inverters {}
        dict for {candidate entry} $cells {
            set new [lindex $entry 1]
            if {[vxe_equivalent $old $new]} {
                lappend equivalents $candidate
            } elseif {[vxe_complement $old $new]} {
                lappend complements $candidate
            }
            if {[vxe_inverter $new]} {
                lappend inverters $candidate
            }
        }
        set twin [vxe_stem $name]_ASAP7_75t_$candidate_vt
        if {$twin in $equivalents} {
            return [list $twin]
        }
        if {$equivalents ne ""} {
            return [list [vxe_smallest $cells $equivalents]]
        }
        if {$complements ne "" && $inverters ne ""} {
            return [list [vxe_smallest $cells $complements] [vxe_smallest $cells $inverters]]
        }
    }
    error "Swap: no legal replacement for $name"
}

proc vxe_class {name} {
    set description [vxe_describe_banned $name]
    set state [dict get $description state]
    if {$state ne ""} {
        return [expr {[lindex $state 0] eq "ff" ? "flop" : "latch"}]
    }
    if {[vxe_inverter $description]} {
        return inverter
    }
    return and_or_invert
}

set classes {flop latch inverter and_or_invert}
proc vxe_count {label} {
    set counts [dict create]
    foreach class $::classes {
        dict set counts $class 0
    }
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::banned $master]} {
            dict incr counts [vxe_class $master]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts "Swap $label: $total banned cells, [join [lmap {class count} $counts {list $class $count}] {, }]"
    return $total
}

vxe_count before

# replacements of the banned masters in use
set used [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master] && ![dict exists $used $master]} {
        set cells [vxe_replacement $master]
        dict set used $master $cells
        puts "Swap: $master by [join $cells { and }]"
    }
}

# Swaps and splits
# A cell that grows, and each new inverter, is left SUGGESTED rather than
# PLACED: the repair stage locks every PLACED cell that it did not change
# itself before legalizing, and these overlap their neighbours.
set replaced {}
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set name [$inst getName]
    if {![dict exists $used [$old_master getName]]} {
        continue
    }
    lassign [dict get $used [$old_master getName]] cell inverter_cell
    set master [$db findMaster $cell]
    if {![$inst swapMaster $master]} {
        error "Swap: $name keeps [$old_master getName], the pins of $cell do not match"
    }
    dict incr swapped [vxe_class [$old_master getName]]
    if {[$master getWidth] > [$old_master getWidth]} {
        $inst setPlacementStatus SUGGESTED
    }
    set line [list $name [$old_master getName] $cell]
    if {$inverter_cell ne ""} {
        set output [$inst findITerm [lindex [vxe_outputs [vxe_describe_banned [$old_master getName]]] 0]]
        set net [$output getNet]
        set inverter_name ${name}_eco_inv
        if {[$block findInst $inverter_name] ne "NULL" || [$block findNet ${name}_eco_net] ne "NULL"} {
            error "Swap: $inverter_name or its net exists already"
        }
        set inverter [odb::dbInst_create $block [$db findMaster $inverter_cell] $inverter_name]
        set inner [odb::dbNet_create $block ${name}_eco_net]
        $output disconnect
        $output connect $inner
        [$inverter findITerm A] connect $inner
        if {$net ne "NULL"} {
            [$inverter findITerm Y] connect $net
        }
        $inverter setOrient [$inst getOrient]
        $inverter setLocation {*}[$inst getLocation]
        $inverter setPlacementStatus SUGGESTED
        lappend line $inverter_name $inverter_cell
    }
    lappend replaced [join $line " "]
}
puts "Swap: [llength $replaced] replaced, [join [lmap class $classes {list $class [expr {[dict exists $swapped $class] ? [dict get $swapped $class] : 0}]}] {, }]"

if {[vxe_count after] > 0} {
    error "Swap: banned cells remain"
}

set channel [open $::env(RESULTS_DIR)/eco_replaced.txt w]
puts $channel "# instance old_master new_master \[inverter inverter_master\]"
puts $channel [join $replaced "\n"]
close $channel
odb::write_db $db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
