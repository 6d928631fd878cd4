# Ahead of global routing: the chip's layer capacities, then the diodes at the lane pins
# The flow applies FASTROUTE_TCL at the floorplan, so a database from an earlier floorplan gets
# the capacities again here.
source $::env(CHIP_FLOW)/fastroute.tcl
source $::env(CHIP_FLOW)/lane_diodes.tcl
