# Scan flop swap
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_name] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm $tie_port] connect $scan_low

# Each DFFHQN becomes the SDFH of the same drive, which also has QN only.
# ASAP7's scan_replace crashes, so the swap is done in the database. SI stays
# tied low until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} twin_name]} {
        continue
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_low
    incr swapped
}

# one tie cell per flop, as for any other constant
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_name] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_name/$tie_port
puts "Scan swap: $swapped flops"
