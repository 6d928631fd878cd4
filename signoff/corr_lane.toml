# Kariba-COR correlator lane, hardened once and placed three times at the top
include = "signoff/corr_lane.limits.toml"
design = "designs/corr_lane.json"

[vars]
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/corr_lane/1_2_yosys.v"
odb = "build/corr_lane/6_final.odb"
gds = "build/corr_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/corr_lane_scan.sdc"]

# Port budgets
# A register sits on each side of every lane pin. The top keeps 6.5 ns of the period for its own
# register and the run from the center and promises no minimum delay, and it drives each pin
# from a flop through at most a buf_4.
[[timing.port]]
name = "*"
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 10

# The kit's corners. The SRAMs have no -40 C view, so their fast corner is the kit's -55 C one.
# The I/O cells' Liberty serves only the bench, which runs the lane inside the padded chip.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Code memory and channel store
# Liberty comes from the PDK's SRAM library. The platform's copy of the 1024x64 states the output
# capacitance limit as 6.4e-14 in pF, which no net meets, and otherwise equals the PDK's.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Sample buffer, in the chip RTL around the lane under test
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chain
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin at the floorplan and stitches the chain after global placement; the RTL ties scan_out low"

# Unread port
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top gates scan_out with TEST_MODE; the lane pin is kept so that every lane has the planned port list"
