# Ahead of global placement: read registers at the SRAM pins, then the scan chain by location
source $::env(LANE_FLOW)/read_registers.tcl
source $::env(LANE_FLOW)/scan_stitch.tcl
