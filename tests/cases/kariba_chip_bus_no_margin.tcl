# CLK with 9 ns of setup uncertainty, which leaves no bus any slack
set_clock_uncertainty -setup 9.0 [get_clocks CLK]
