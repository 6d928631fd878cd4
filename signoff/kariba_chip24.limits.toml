# Kariba-COR 24-channel derivative: the specification's limits for its padded top level.
kind = "block"
kit = "ihp-sg13g2"
cells = 16000                      # twice the planned 8,000 cells of the top's own logic, four lanes

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; the lane holds 1%

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5

[decks]
density = true                     # filled chip

[timing]
max_delay_ns = 9.775               # crossings and asynchronous inputs, one CLK period

[[timing.clock]]
name = "CLK"
modes = ["func"]
period_ns = 9.775                  # 102.3 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ADC_CLK"
modes = ["func"]
period_ns = 39.1                   # CLK divided by 4, forwarded to the converter
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "SCLK"
modes = ["func"]
period_ns = 40.0                   # 25 MHz, asynchronous
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "CLK"
modes = ["scan_shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

# Converter: valid 12 ns after ADC_CLK reaches it and held 2 ns, 1 ns of flight each way,
# against the forwarded ADC_CLK at its pin.
[[timing.port]]
name = "ADC_D*"
modes = ["func"]
input_ns = [4.0, 14.0]
against = "pin"

# SPI: MOSI and CS_N set up 10 ns before SCLK rises and held 5 ns after, against SCLK rising.
[[timing.port]]
name = "MOSI"
modes = ["func"]
input_ns = [5.0, 30.0]
against = "pin"

[[timing.port]]
name = "CS_N"
modes = ["func"]
input_ns = [5.0, 30.0]
against = "pin"

# MISO valid within 12 ns of SCLK falling, captured by the host on the next rising edge.
[[timing.port]]
name = "MISO"
modes = ["func"]
output_ns = [0.0, 8.0]
against = "pin"

# IRQ and EPOCH valid 12 ns after CLK at its pad.
[[timing.port]]
name = "IRQ"
modes = ["func"]
output_ns = [0.0, -2.225]
against = "pin"

[[timing.port]]
name = "EPOCH"
modes = ["func"]
output_ns = [0.0, -2.225]
against = "pin"

# Scan pads: a 50 MHz system-synchronous budget (10 ns inside the chip each way) at the 25 MHz shift clock.
[[timing.port]]
name = "SCAN_IN*"
modes = ["scan_shift"]
input_ns = [0.0, 30.0]
against = "pin"

[[timing.port]]
name = "SCAN_OUT*"
modes = ["scan_shift"]
output_ns = [0.0, 30.0]
against = "pin"

# Every pad: board driver and 10 pF on each output.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput: every block correlated for all channels, and every due channel's LMS update, within 4,096 cycles.
[[goal]]
figure = "bench_block_cycles"
max = 4096

[[goal]]
figure = "bench_lms_cycles"
max = 4096
