# corr_lane constraints, functional mode (func)

source /opt/signoff/sdc.tcl

if {![info exists ::lane_mode]} {
  set ::lane_mode func
}

# Clock
if {$::lane_mode eq "scan_shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 9.775 [get_ports clk]
}
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# The flow sets LANE_TEST_PINS_FREE and leaves scan_en free, so that shift paths get their hold
# repair. Every sign-off mode reads this file without that variable and holds the pin.
# test_mode drives nothing inside the lane (the top gates the chain ends), so it gets no case.
if {![info exists ::env(LANE_TEST_PINS_FREE)]} {
  if {$::lane_mode eq "scan_shift"} {
    # Shift: every flop takes SCD and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional: every flop takes D and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Drivers and loads
# The timing views are written without a driving cell, because write_timing_model would
# otherwise count it into every arc of the lane.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
# Every lane port has a register on both sides of the pin, so each path through a pin runs
# register to register across the boundary. The lane keeps 3 ns of the period (pin to register
# with setup, or register to pin), which covers a run across the port corner and one buffer at
# the slow corner. The top takes the other 6.5 ns for its own register and the run from the
# center. Neither side promises a minimum delay, so each repairs hold at its own capturing
# registers. The same figures hold in scan shift, because the wires and registers do not change.
set outside [at_mean_arrival clk]
set top_max 6.5
set top_min 0.0

# Broadcast
set broadcast [get_ports {bc_*}]
set_input_delay {*}$outside -max $top_max $broadcast
set_input_delay {*}$outside -min $top_min $broadcast

# Store bus
set store_requests [get_ports {st_req st_write st_lock st_addr* st_wdata*}]
set_input_delay {*}$outside -max $top_max $store_requests
set_input_delay {*}$outside -min $top_min $store_requests
set store_replies [get_ports {st_accept st_rvalid st_rdata*}]
set_output_delay {*}$outside -max $top_max $store_replies
set_output_delay {*}$outside -min $top_min $store_replies

# Dump events
set events [get_ports {ev_*}]
set_output_delay {*}$outside -max $top_max $events
set_output_delay {*}$outside -min $top_min $events

# Reset
# rst_n leaves the top's reset synchronizer, a register on clk, so it takes the same budget.
# That times recovery and removal at every flop of the lane.
set_input_delay {*}$outside -max $top_max [get_ports rst_n]
set_input_delay {*}$outside -min $top_min [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -max $top_max $scan_inputs
set_input_delay {*}$outside -min $top_min $scan_inputs
set_output_delay {*}$outside -max $top_max [get_ports scan_out]
set_output_delay {*}$outside -min $top_min [get_ports scan_out]
