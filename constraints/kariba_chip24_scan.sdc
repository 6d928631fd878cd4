# Kariba-COR 24-channel derivative kariba_chip24, scan shift (scan_shift)

# CLK
create_clock -name CLK -period 40.0 [get_ports CLK]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# TEST_MODE is 1 in this mode: the SPI registers run on CLK, CS_N no longer clears them and the
# CLK-domain reset comes straight from RST_N.
set_case_analysis 1 [get_ports TEST_MODE]
# SCAN_EN is 1 in this mode: every flop takes its scan input.
set_case_analysis 1 [get_ports SCAN_EN]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan pads
# A 50 MHz system-synchronous budget leaves 10 ns inside the chip each way of the 40 ns period.
set_input_delay -clock CLK -max 30.0 [get_ports SCAN_IN*]
set_input_delay -clock CLK -min 0.0 [get_ports SCAN_IN*]
set_output_delay -clock CLK -max 30.0 [get_ports SCAN_OUT*]
set_output_delay -clock CLK -min 0.0 [get_ports SCAN_OUT*]

# Functional pins
# The tester drives and strobes them with the scan pads' budget.
set_input_delay -clock CLK -max 30.0 [get_ports {ADC_D* MOSI CS_N SCLK PPS}]
set_input_delay -clock CLK -min 0.0 [get_ports {ADC_D* MOSI CS_N SCLK PPS}]
set_output_delay -clock CLK -max 30.0 [get_ports {ADC_CLK IRQ EPOCH}]
set_output_delay -clock CLK -min 0.0 [get_ports {ADC_CLK IRQ EPOCH}]
# MISO leaves a falling-edge register, so its 10 ns run from the register to the tester's strobe
# starts at the falling edge.
set_output_delay -clock CLK -clock_fall -max 30.0 [get_ports MISO]
set_output_delay -clock CLK -clock_fall -min 0.0 [get_ports MISO]

# Reset
# RST_N is held high while shifting and reaches the CLK-domain flops directly, so it is only
# bounded to one functional CLK period and has no hold relation.
set_max_delay 9.775 -ignore_clock_latency -from [get_ports RST_N]
set_false_path -hold -from [get_ports RST_N]
