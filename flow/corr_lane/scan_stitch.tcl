# One chain from scan_in to scan_out, stitched by location after the first global placement
source $::env(COMMON_FLOW)/scan.tcl
scan::stitch [scan::all_flops] scan_in scan_out scan_en
