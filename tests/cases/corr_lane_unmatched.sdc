# Lane constraints with a budget on a port that the lane does not have
source [file join [file dirname [info script]] .. .. constraints corr_lane.sdc]
set_input_delay -clock clk -max 6.5 [get_ports bc_strobe]
