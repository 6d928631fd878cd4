# corr_lane func constraints with one exception that matches no path: test_mode drives nothing
# inside the lane, so scripts/timing_exceptions.tcl must fail on this file.

source [file join [file dirname [info script]] .. .. constraints corr_lane.sdc]

set_false_path -from [get_ports test_mode]
