# Longest paths of the synthesized lms_engine at the slow corner, no placement
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty
read_verilog $::env(LMS_SYNTH_DIR)/lms_engine.v
link_design lms_engine

create_clock -name CLK -period 9.775 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CLK]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# The arbiter and register file drive and take the engine's ports from flops at the center, so
# we give each side a third of the period.
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 3.25 -clock CLK $inputs
set_output_delay 3.25 -clock CLK [all_outputs]
set_input_transition 0.2 [all_inputs]
set_load 0.02 [all_outputs]

report_checks -path_delay max -group_path_count 3 -format full -digits 3
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
