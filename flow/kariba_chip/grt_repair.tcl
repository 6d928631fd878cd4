# Setup repair on the global routes
# The flow's own repair at this stage starts with repair_design, whose long-wire repeaters landed
# over a lane beyond the legalizer's reach of any row (DPL-0036), so setup alone is repaired
# here and the nets that legalization moves are routed again. Hold repair on the global routes
# did not converge: 70 rounds in ten minutes took the LMS weight register from -0.77 to -0.59 ns.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas on the global routes
# Repaired here, after timing, so that no timing repair follows the jumpers (EST-0104), and so
# that detailed routing lays the diodes in its first passes. After detailed routing alone, each
# round's diodes reopened the channel crossing at lane 2's port corner for about an hour. A
# margin of 30% on the ratios leaves room for the detailed routes being longer than the global
# ones, so that the check after detailed routing finds as little as possible.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
