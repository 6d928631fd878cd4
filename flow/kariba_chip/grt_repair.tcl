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
