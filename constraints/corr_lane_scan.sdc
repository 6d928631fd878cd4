# corr_lane constraints, scan shift mode (scan_shift)

set ::lane_mode scan_shift
source [file join [file dirname [info script]] corr_lane.sdc]
