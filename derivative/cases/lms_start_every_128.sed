# The LMS engine takes a pending channel only on every 128th cycle
s/assign start = (state == IDLE) && (pending != '0);/assign start = (state == IDLE) \&\& (pending != '0) \&\& (cycle_count[6:0] == 7'd0);/
