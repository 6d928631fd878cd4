# The PPS synchronizer and the delayed level reset low
s/^    \.RESET_VALUE (1'b1)$/    .RESET_VALUE (1'b0)/
s/^      pps_delayed <= 1'b1;$/      pps_delayed <= 1'b0;/
