# Lane 1's clock 2 ns late at every load inside the lane, with the clocks propagated
set_propagated_clock [all_clocks]
set lane_pin [get_pins {u_core.gen_lane\[1\].u_lane/clk}]
set drivers [get_pins -of_objects [get_nets -of_objects $lane_pin] -filter "direction == output"]
set loads [get_pins -of_objects [get_nets {u_core.gen_lane\[1\].u_lane/clk}] -filter "direction == input"]
set_assigned_delay -net -from $drivers -to $loads 2.0
