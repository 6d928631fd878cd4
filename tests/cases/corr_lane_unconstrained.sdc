# Lane constraints with the clock only: every port and every endpoint behind one is unconstrained
create_clock -name clk -period 9.775 [get_ports clk]
