# The engine computes every update and never writes WEIGHT word 21
s/assign write_back = compute_done && channel_active && offset_write;/assign write_back = 1'b0;/
