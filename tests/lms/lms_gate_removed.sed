# The estimate is kept whatever tap_i[0] holds
s/estimate <= gate_closed ? 12'sd0 : estimate_limited;/estimate <= estimate_limited;/
