# Simulation checks of the project, included by the Makefile

# Four-state reset simulation, on the RTL and on netlists
# RESET_NETLIST names the chip and lane netlists, the placed ones that scan-sim writes until the
# routed ones exist.
RESET_NETLIST ?= $(BUILD)/scan_sim/kariba_chip.v $(BUILD)/scan_sim/corr_lane.v

.PHONY: reset-sim reset-sim-netlist reset-sim-cases
reset-sim:
	tests/reset/run.sh

reset-sim-netlist:
	NETLIST="$(RESET_NETLIST)" tests/reset/run.sh

# A register without its reset must leave EPOCH unknown
reset-sim-cases:
	mkdir -p $(BUILD)/reset_sim
	if CASE=tests/cases/epoch_reset_removed.sed tests/reset/run.sh > $(BUILD)/reset_sim/case.log 2>&1; then \
	  echo "FAIL epoch_reset_removed: the reset simulation passed"; exit 1; \
	fi
	grep -m 1 "^RESET FAIL .*EPOCH=x" $(BUILD)/reset_sim/case.log

# Scan shift through every chain of the routed chip, or of the placed one before routing
.PHONY: scan-sim scan-sim-cases
scan-sim:
	CHIP_ODB=$(CHECK_CHIP_ODB) LANE_ODB=$(CHECK_LANE_ODB) tests/scan/run.sh

# A cut chain and a bypassed lockup latch must fail the chain trace, and an ungated scan output
# the simulation
scan-sim-cases:
	mkdir -p $(BUILD)/scan_sim
	if CASE=tests/cases/kariba_chip_chain_cut.tcl tests/scan/run.sh > $(BUILD)/scan_sim/case_cut.log 2>&1; then \
	  echo "FAIL kariba_chip_chain_cut: the scan simulation passed"; exit 1; \
	fi
	grep -m 1 "^SCAN FAIL chain .*chain sinks" $(BUILD)/scan_sim/case_cut.log
	if CASE=tests/cases/kariba_chip_scan_out_ungated.tcl tests/scan/run.sh > $(BUILD)/scan_sim/case_ungated.log 2>&1; then \
	  echo "FAIL kariba_chip_scan_out_ungated: the scan simulation passed"; exit 1; \
	fi
	grep -m 1 "^SCAN FAIL chain 2 .*with TEST_MODE low" $(BUILD)/scan_sim/case_ungated.log
	if CASE=tests/cases/kariba_chip_lockup_bypassed.tcl tests/scan/run.sh > $(BUILD)/scan_sim/case_lockup.log 2>&1; then \
	  echo "FAIL kariba_chip_lockup_bypassed: the scan simulation passed"; exit 1; \
	fi
	grep -m 1 "^SCAN FAIL chain 0: rising-edge .* without a lockup latch" $(BUILD)/scan_sim/case_lockup.log

# The lms_slope run of the testbench on a build of its own
.PHONY: bench-slope
bench-slope:
	JOBS=2 OUT=$(BUILD)/bench_slope tb/run.sh lms_slope

# lms_engine unit testbench at each lane count. Its corrupted cases, the engine without the gate
# and the engine that never writes must fail.
LMS_OUT ?= $(BUILD)/lms_rtl
.PHONY: lms-unit
lms-unit:
	for lanes in 3 4 5; do \
	  $(MAKE) -C tests/lms LANES=$$lanes OUT=$(LMS_OUT) sim wrong ungated silent model || exit 1; \
	done

# Testbench cases
# An SPI front end whose frame flag RST_N clears must fail the cs_n run at a frame that the reset
# cut and that resumes after it. A host that leaves SPI mode 0, and a run that raises SCAN_EN,
# must fail the testbench's pin assertions. run.sh edits only the RTL, so each of these cases edits
# a copy of the testbench in a root of its own, which links the checkout's RTL and vectors.
define bench_tb_case
root=$(BUILD)/bench_cases/$(1); \
rm -rf $$root; \
mkdir -p $$root/tb; \
ln -s $(CURDIR)/rtl $$root/rtl; \
ln -s $(CURDIR)/tb/vectors $$root/tb/vectors; \
cp tb/run.sh tb/*.sv $$root/tb; \
sed -i -f tests/cases/$(1).sed $$root/tb/*.sv; \
if cat tb/*.sv | cmp -s - <(cat $$root/tb/*.sv); then echo "FAIL $(1) changed nothing"; exit 1; fi; \
if JOBS=2 OUT=$$root/sim $$root/tb/run.sh $(2) > $$root/run.log 2>&1; then \
  echo "FAIL $(1): the $(2) run passed"; exit 1; \
fi; \
grep -m 1 "$(3)" $$root/sim/$(2).log
endef

# An RTL case edits a copy of the RTL through run.sh's CASE in a folder of its own, and the run must
# fail with the given line.
define bench_rtl_case
rm -rf $(BUILD)/bench_cases/$(1); \
mkdir -p $(BUILD)/bench_cases/$(1); \
if CASE=tests/cases/$(1).sed JOBS=2 OUT=$(BUILD)/bench_cases/$(1) tb/run.sh $(2) \
    > $(BUILD)/bench_cases/$(1).log 2>&1; then \
  echo "FAIL $(1): the $(2) run passed"; exit 1; \
fi; \
grep -m 1 "$(3)" $(BUILD)/bench_cases/$(1)/$(2).log
endef

.PHONY: bench-cases bench-case-frame_open_reset bench-case-sclk_high bench-case-cs_n_late \
  bench-case-scan_en bench-case-epoch_count_equal bench-case-code_length_equal \
  bench-case-pps_reset_low bench-case-lms_no_write bench-case-write_done_early \
  bench-case-window_start_bit9 bench-case-window_start_unreduced bench-case-block_cycles_count_idle
# Each case builds a testbench of its own, and most of a build is one compiler process, so the
# cases build side by side.
bench-cases:
	$(MAKE) --no-print-directory -j10 bench-case-frame_open_reset bench-case-sclk_high \
	  bench-case-cs_n_late bench-case-scan_en bench-case-epoch_count_equal \
	  bench-case-code_length_equal bench-case-pps_reset_low bench-case-lms_no_write \
	  bench-case-write_done_early bench-case-window_start_bit9 bench-case-window_start_unreduced \
	  bench-case-block_cycles_count_idle

bench-case-frame_open_reset:
	mkdir -p $(BUILD)/bench_cases
	if CASE=tests/cases/frame_open_reset.sed JOBS=2 OUT=$(BUILD)/bench_cases tb/run.sh cs_n \
	    > $(BUILD)/bench_cases/frame_open_reset.log 2>&1; then \
	  echo "FAIL frame_open_reset: the cs_n run passed"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL .*DUMP_MASK reset value after a cut frame resumed" $(BUILD)/bench_cases/cs_n.log

bench-case-sclk_high:
	$(call bench_tb_case,spi_host_sclk_high_at_cs_n,spi,BENCH FAIL .*CS_N fell with SCLK 1)
	grep -m 1 "BENCH FAIL .*first SCLK edge of a frame is a falling one" \
	  $(BUILD)/bench_cases/spi_host_sclk_high_at_cs_n/sim/spi.log

bench-case-cs_n_late:
	$(call bench_tb_case,spi_host_cs_n_late,spi,BENCH FAIL .*first SCLK edge 8.00 ns after CS_N fell)

bench-case-scan_en:
	$(call bench_tb_case,scan_en_raised,spi,BENCH FAIL .*SCAN_EN 1 TEST_MODE 0 in a functional run)

# A lane that dumps only at an epoch count equal to INT_CFG, a chip index that wraps only where it
# equals the code length, and a PPS detector that resets low must each fail their run
bench-case-epoch_count_equal:
	$(call bench_rtl_case,epoch_count_equal,epoch_rules,BENCH FAIL .*channel 0 CODE_STATE after block [0-9]*: got 0x001a)

bench-case-code_length_equal:
	$(call bench_rtl_case,code_length_equal,epoch_rules,BENCH FAIL .*channel 12 CODE_STATE after block [0-9]*: got 0x000002db)

bench-case-pps_reset_low:
	$(call bench_rtl_case,pps_reset_low,pps_reset,BENCH FAIL .*STATUS.PPS_EVENT after a 100 ns reset with PPS high: got 0x00000001)

# Survivor 23 of the lane moves the window start of channel 12, cut to 668 chips at chip 707, and
# must fail the compare of its region at the end of epoch_rules
bench-case-window_start_bit9:
	$(call bench_rtl_case,window_start_bit9,epoch_rules,BENCH FAIL .*epoch_rules store word 0x30)

# A window start taken back by at most one code length stays at or above L in a block that starts
# at chip 2L + 2 or more, and must fail the sums of channel 7 after its cut from 1,023 to 172 chips
# at chip 466
bench-case-window_start_unreduced:
	$(call bench_rtl_case,window_start_unreduced,epoch_rules,BENCH FAIL .*channel 7 tap_i\[0\] after block [0-9]*: got 0x00000651)

# A sequencer whose block-cycle count runs only between blocks holds BLOCK_CYCLES at the broadcast
# latency, and the spi run's read of it must fall below the least figure that the slot schedule
# allows (dots stand for the message's commas, which $(call) would take as argument breaks)
bench-case-block_cycles_count_idle:
	$(call bench_rtl_case,block_cycles_count_idle,spi,BENCH FAIL .*BLOCK_CYCLES 5 with no channel active. outside 3646 to 4.096)

# An LMS engine that never writes WEIGHT word 21 must fail lms_limits and lms_slope, and one whose
# lane 2 weight write ends before the lane accepts it must fail the LMS_CYCLES check of lms_limits
bench-case-lms_no_write:
	rm -rf $(BUILD)/bench_cases/lms_no_write
	mkdir -p $(BUILD)/bench_cases/lms_no_write
	if CASE=tests/lms/lms_no_write.sed JOBS=2 OUT=$(BUILD)/bench_cases/lms_no_write \
	    tb/run.sh lms_limits lms_slope > $(BUILD)/bench_cases/lms_no_write.log 2>&1; then \
	  echo "FAIL lms_no_write: the lms_limits and lms_slope runs passed"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL .*weights of channel" $(BUILD)/bench_cases/lms_no_write/lms_limits.log
	grep -m 1 "BENCH FAIL .*weights of channel" $(BUILD)/bench_cases/lms_no_write/lms_slope.log

bench-case-write_done_early:
	rm -rf $(BUILD)/bench_cases/lms_write_done_early
	mkdir -p $(BUILD)/bench_cases/lms_write_done_early
	if CASE=tests/lms/lms_write_done_early.sed JOBS=2 OUT=$(BUILD)/bench_cases/lms_write_done_early \
	    tb/run.sh lms_limits > $(BUILD)/bench_cases/lms_write_done_early.log 2>&1; then \
	  echo "FAIL lms_write_done_early: the lms_limits run passed"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL .*lane 2: LMS_CYCLES" $(BUILD)/bench_cases/lms_write_done_early/lms_limits.log

include tests/mutants/mutants.mk

.PHONY: sim-checks
sim-checks: reset-sim scan-sim reset-sim-netlist reset-sim-cases scan-sim-cases
