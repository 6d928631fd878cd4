# Timing repair on the built tree
# The flow's own repair after the tree is skipped, so that the constraints are read again with
# propagated clocks first. The flow has dropped SDC_FILE by now, so the path comes in CHIP_SDC.
source $::env(CHIP_FLOW)/lane_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
estimate_parasitics -placement

report_clock_latency -include_internal_latency
report_clock_skew -setup

# Setup and hold, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
