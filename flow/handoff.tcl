# Hand-off views of one level's final database, in one session a mode:
# with HANDOFF_MODE func it also extracts the SPEF. The constraints are the
# level's SDC read afresh in that mode with the built tree and the extracted
# wires, so the written SDC holds the port budgets as numbers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_SOURCE).odb

set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
file mkdir $out
set spef $out/$name.spef
if {$mode eq "func"} {
    # The kit has one set of extraction rules, so one extraction serves every
    # corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
if {![file exists $spef]} {
    error "handoff: no SPEF $spef; the func session writes it"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
# The port budgets count from the mean clock arrival, here the routed one.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
write_sdc -no_timestamp $out/${name}_$mode.sdc
puts "handoff: $name $mode written to $out"
