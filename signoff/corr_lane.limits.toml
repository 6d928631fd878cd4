# Kariba-COR correlator lane: the specification's limits for the hardened partition.
kind = "block"
kit = "ihp-sg13g2"
cells = 12800                      # twice the planned 6,400 cells of one lane

[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail; the top holds 2%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 9.775                  # 102.3 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]
