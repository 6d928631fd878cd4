s/\.c2p (scan_out_gated\[3\])/.c2p (1'b0)/
