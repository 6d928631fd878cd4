`verilator_config
// Kit cell and macro models are not ours
lint_off -file "*/ihp-sg13g2/libs.ref/*"

// Pad supply pins are joined by the flow, and the pad pin is an inout in the kit's pad models
lint_off -rule PINMISSING -file "*rtl/top/kariba_chip.sv"
lint_off -rule ASSIGNIN -file "*rtl/top/kariba_chip.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/kariba_chip.sv" -match "*'ADC_D'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/kariba_chip.sv" -match "*'SCAN_IN'*"

// Scan chains are stitched on the database by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/kariba_core.sv" -match "*'scan_in'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/kariba_core.sv" -match "*'scan_out'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/corr_lane.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/corr_lane.sv" -match "*'test_mode'*"

// Assertions are disabled by the reset, which Verilator counts as a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/lane/corr_lane.sv" -match "*rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/kariba_core.sv" -match "*'kariba_chip.u_core.core_rst_n'*"

// The lock bound of the store port needs twelve cycles of history
lint_off -rule TICKCOUNT -file "*rtl/lane/lane_store_port.sv"
