# Repair on the legalized placement
# Repair on the global placement misses long wires that only legalization shows, such as the
# sample counter in the spine and the scan-out gates' runs to the north pads.
estimate_parasitics -placement
repair_design -slew_margin 40 -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

# Cells added by repair get their supply connections
global_connect
