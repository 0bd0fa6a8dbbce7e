# Fault for the floorplan check: the lane with SRAM b0 turned to MY
read_db $::env(FAULT_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *sram_b0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}
file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
