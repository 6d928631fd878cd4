# Kariba-COR chip, the padded top level with three hardened lanes
include = "signoff/kariba_chip.limits.toml"
design = "designs/kariba_chip.json"
patience = 4                       # about 59,000 cells flat, eight SRAMs and a 2.6 mm die

[vars]
lane = "build/corr_lane"
sram = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "build/kariba_chip/1_2_yosys.v"
odb = "build/kariba_chip/6_final.odb"
gds = "build/kariba_chip/6_final_filled.gds"   # with seal ring and fill

# LMS targets
# The locked limits bound bench_block_cycles and bench_lms_cycles to 4,096. The lms_slope run
# prints the lowest and highest discriminator slope after adaptation, as fractions of the slope
# that the host set. It runs L1/E1 signals, because the offset update leaves L5/E5a at the host's
# weights and so at the set slope. The nulling figure comes from the closed-loop model study
# (python3 model/lms_nulling.py, 200,000 updates a case), which no bench run can repeat, so it is
# the project's own check lms_nulling in signoff/pending.
[[goal]]
figure = "bench_lms_slope_lowest"
min = 0.5

[[goal]]
figure = "bench_lms_slope_highest"
max = 2.0

[[mode]]
name = "func"
sdc = ["constraints/kariba_chip.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kariba_chip_scan.sdc"]

# The kit's corners, with the I/O cells' Liberty beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan inputs in functional mode
# The functional SDC gives SCAN_IN the shift budget too, because an input with no delay counts as
# unconstrained even where it reaches only scan data pins. The pads are the same in both modes.
[[timing.port]]
name = "SCAN_IN*"
modes = ["func"]
input_ns = [0.0, 30.0]

# Functional pins in scan shift
# The tester drives and strobes them with the scan pads' budget while the chains shift.
[[timing.port]]
name = ["ADC_D*", "MOSI", "CS_N", "SCLK", "PPS"]
modes = ["scan_shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["ADC_CLK", "MISO", "IRQ", "EPOCH"]
modes = ["scan_shift"]
output_ns = [0.0, 30.0]

# Supply pads
# Each core supply pad has its own strap from its rail pin to the core ring
# (flow/kariba_chip/supply_pads.tcl): TopMetal2 for the VDD pads, TopMetal1 for the VSS pads. The
# sources are the eight pads, each on a strip of its strap over the pad's own pin.
[power]
sources.VDD = [["TopMetal2", 2356.0, 404.0], ["TopMetal2", 2356.0, 1406.0],
               ["TopMetal2", 435.0, 289.0], ["TopMetal2", 1989.0, 289.0]]
sources.VSS = [["TopMetal1", 2336.0, 575.0], ["TopMetal1", 2336.0, 1252.0],
               ["TopMetal1", 633.4, 309.0], ["TopMetal1", 2211.0, 309.0]]

# Hardened lane, placed three times (north-west R0, north-east MY, south-east R180)
[[macro]]
name = "corr_lane"
lef = "$lane/views/corr_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/corr_lane_slow.lib", typical = "$lane/views/corr_lane_typ.lib", fast = "$lane/views/corr_lane_fast.lib" }

# Sample buffers at the top, code memory and channel store inside each lane
# Liberty of the 256x64 and 1024x64 comes from the PDK's SRAM library. The platform's copies state
# the output capacitance limit as 6.4e-14 in pF, which no net meets, and otherwise equal the PDK's.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "${sram}/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "${sram}/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "${sram}/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "${sram}/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Output pads drive the board's 10 pF, past their own Liberty limit
[[timing.macro_pin]]
name = ["pad_ADC_CLK/pad", "pad_MISO/pad", "pad_IRQ/pad", "pad_EPOCH/pad", "pad_SCAN_OUT_*/pad"]
reason = "the capacitance limit of IOPadOut16mA, the output cell of the plan (2.1 pF slow, 6.5 pF fast), lies below the 10 pF board load that the specification gives every output; its delay tables reach that load"

# Asynchronous inputs and the SPI handoff
[[crossing]]
scheme = "synchroniser"
from = ["PPS"]
reason = "the pulse per second is an outside pin, asynchronous to CLK; u_pps takes it through sync_2ff"

[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core*u_spi_frontend*"]
modes = ["func"]
reason = "the SPI front end runs on SCLK, which only toggles while the host clocks a frame, so no synchronizer can bring the reset into its domain; RST_N clears its registers directly while SCLK is still (all but frame_open, which CS_N high alone clears), and the CLK side reads them only through the sync_2ff of the message toggle and of frame_open"

[[crossing]]
scheme = "reset"
from = ["RST_N"]
modes = ["func"]
reason = "the chip reset asserts asynchronously and leaves through reset_sync in the CLK domain; the SCLK domain takes it directly, as its clear"

[[crossing]]
scheme = "other"
from = ["RST_N"]
modes = ["scan_shift"]
reason = "in scan shift the CLK domain's reset comes straight from RST_N, which is held inactive while shifting, so no chain can be cleared through the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core*u_spi_frontend*message_toggle", "u_core*u_spi_bridge*reply_toggle", "u_core*u_spi_frontend*frame_open"]
reason = "each SPI word crosses by a toggle, SCLK to CLK and back, into sync_2ff; the frame end crosses as the SCLK register frame_open, set by SCLK while CS_N is low and cleared by CS_N high, into its own sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core*u_spi_frontend*message_write", "u_core*u_spi_frontend*message_address", "u_core*u_spi_frontend*message_data"]
reason = "the write flag, address and data of a message are held from its toggle until the reply toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_core*u_spi_bridge*reply_data"]
reason = "the read word is held in the bridge from its reply toggle until the next message"

# The scan chains' lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch in scan chain 0 where a rising-edge flop feeds the SPI front end's falling-edge MISO flops; it holds the bit through the clock's high phase so that the chain shifts one bit a cycle (flow/kariba_chip/scan_stitch.tcl, make scan-sim)"

# Scan chains are stitched by the flow
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0, "corr_lane/scan_in" = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "the top's scan flops and chain wiring are added by the flow after synthesis; the RTL ties its scan outputs low and the lanes' scan inputs, which the chain drives in the layout and each lane ignores with its scan enable low"
