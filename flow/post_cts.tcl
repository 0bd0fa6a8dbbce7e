# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(VXE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
