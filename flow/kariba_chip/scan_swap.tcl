# Top flops to scan flops, ahead of the power grid so that its global connections reach them
source $::env(COMMON_FLOW)/scan.tcl
scan::swap_flops
