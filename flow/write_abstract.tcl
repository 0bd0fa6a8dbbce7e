# Lane views for the top
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
# With the built tree, and the extracted wires where the source has them
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# With several corners loaded, the fast view takes the slow clock-to-output,
# so each session loads one corner. The constraints are read with
# VXE_ABSTRACT set, so that no driving cell enters the arcs.
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
