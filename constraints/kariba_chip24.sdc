# Kariba-COR 24-channel derivative kariba_chip24, functional mode (func)

# CLK
create_clock -name CLK -period 9.775 [get_ports CLK]

# ADC_CLK
# The divide-by-4 register in the capture unit drives only the ADC_CLK pad, so the clock is
# defined on the port and the converter's budget counts from the pin, as the board sees it.
create_generated_clock -name ADC_CLK -source [get_ports CLK] -divide_by 4 [get_ports ADC_CLK]

# SCLK
create_clock -name SCLK -period 40.0 [get_ports SCLK]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# TEST_MODE is 0 in this mode: SCLK clocks the SPI front end and SCAN_OUT is held low.
set_case_analysis 0 [get_ports TEST_MODE]
if {[info exists ::env(CHIP_TEST_PINS_FREE)]} {
  # The flow leaves SCAN_EN free so that the shift paths get their hold repair in this run.
  set_input_delay -clock CLK 0.0 [get_ports SCAN_EN]
} else {
  # SCAN_EN is 0 in this mode: every flop takes its D input.
  set_case_analysis 0 [get_ports SCAN_EN]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Converter (ADC_D against ADC_CLK at its pin)
set_input_delay -clock ADC_CLK -max 14.0 [get_ports ADC_D*]
set_input_delay -clock ADC_CLK -min 4.0 [get_ports ADC_D*]
# The capture register takes ADC_D on the third CLK edge after the edge that raises ADC_CLK,
# and the hold check goes back to that raising edge. The capture_phase assertion in
# sample_capture checks that the capture enable fires in that phase only.
set_multicycle_path 3 -setup -end -from [get_clocks ADC_CLK] -to [get_clocks CLK]
set_multicycle_path 2 -hold -end -from [get_clocks ADC_CLK] -to [get_clocks CLK]

# SPI (MOSI and CS_N against SCLK rising, MISO launched on the falling edge)
set_input_delay -clock SCLK -max 30.0 [get_ports {MOSI CS_N}]
set_input_delay -clock SCLK -min 5.0 [get_ports {MOSI CS_N}]
set_output_delay -clock SCLK -max 8.0 [get_ports MISO]
set_output_delay -clock SCLK -min 0.0 [get_ports MISO]
# CS_N clears the MISO shift register, which runs on the falling edge. In mode 0 SCLK is low
# when CS_N falls, the frame's first edge is a rising one at least 10 ns later, and the first
# falling edge comes half a period after that. So the release is checked against that falling
# edge, one period after the default one, and removal stays where it was.
set_multicycle_path 2 -setup -end -from [get_ports CS_N] -fall_to [get_clocks SCLK]
set_multicycle_path 1 -hold -end -from [get_ports CS_N] -fall_to [get_clocks SCLK]

# IRQ and EPOCH (valid 12 ns after CLK at its pad)
set_output_delay -clock CLK -max -2.225 [get_ports {IRQ EPOCH}]
set_output_delay -clock CLK -min 0.0 [get_ports {IRQ EPOCH}]

# SPI words between SCLK and CLK
# Every word and the read data cross by a toggle through sync_2ff, with the data held from
# before the toggle until the other side has taken it. The frame end crosses as frame_open, an
# SCLK register that CS_N high clears. Its fall comes through the clear, which the timer does not
# follow, but it leaves by the same cell and wire as the clocked rise that this bound holds.
# Each path is bounded to one CLK period and has no hold relation between the clocks.
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK]
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCLK]
set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK]
set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCLK]

# Asynchronous inputs
# PPS enters through sync_2ff and RST_N releases through reset_sync and clears the SCLK side
# directly, so both are bounded to one CLK period and have no hold relation.
set_max_delay 9.775 -ignore_clock_latency -from [get_ports {PPS RST_N}]
set_false_path -hold -from [get_ports {PPS RST_N}]

# Scan pads
set_input_delay -clock CLK -max 30.0 [get_ports SCAN_IN*]
set_input_delay -clock CLK -min 0.0 [get_ports SCAN_IN*]
# SCAN_IN drives only the scan data pins of the chain heads. The timer checks those pins even
# with SCAN_EN held at 0, against the scan mode's budget, which this mode never uses.
set_false_path -from [get_ports SCAN_IN*]
