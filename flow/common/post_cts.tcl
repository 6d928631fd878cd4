# Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# the constraints are read again here and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
