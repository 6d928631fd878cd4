# Repair on the legalized placement
# Legalization moves some cells far into their fences (up to 500 um), so repair on the global
# placement misses long wires that only appear here: the sample counter in the spine and the
# scan-out gates' runs to the north pads. Repair runs again here and the new cells are
# legalized in their fences.
estimate_parasitics -placement
repair_design -slew_margin 40 -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
source [file join [file dirname [info script]] fence_members.tcl]
detailed_placement
check_placement -verbose

# Cells added by repair get their supply connections
global_connect
