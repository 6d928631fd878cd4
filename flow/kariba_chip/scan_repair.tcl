# Shift paths at both corners
# The test clock mux puts the SPI front end on CLK in scan shift, so its inputs and the chain
# links into it are timed only in that mode, and each chain end drives its north pad on a 10 ns
# budget. The functional repair after the tree cannot see these paths, so they are repaired here
# with the scan constraints alone, in a session of their own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_2_scan_repair.odb
