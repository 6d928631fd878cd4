# Function of kariba_chip24 on its patched copy, included by flow/kariba_chip24/chip24.mk

CHIP24_RTL := $(BUILD)/chip24_rtl
CHIP24_DESIGN := designs/kariba_chip24.json
CHIP24_BENCH_JOBS ?= 4

.PHONY: chip24-bench chip24-bench-cases chip24-unit chip24-function chip24-mutant-proofs

# System testbench
# Every run of the design file, lms_slope among them, on one build of the derivative's copy. The
# bench picks tb/vectors/lanes4 from the ID register.
CHIP24_BENCH_RUNS = $(shell $${PYTHON_EXE:-python3} -c "import json, shlex; \
  print(' '.join(word[6:] for entry in json.load(open('$(CHIP24_DESIGN)'))['bench']['plusargs'] \
  for word in shlex.split(entry) if word.startswith('+test=')))")

chip24-bench: chip24-vectors
	test -n "$(CHIP24_BENCH_RUNS)"
	cd $(CHIP24_SRC) && JOBS=$(CHIP24_BENCH_JOBS) OUT=$(CHIP24_RTL)/bench tb/run.sh $(CHIP24_BENCH_RUNS)

# Testbench cases
# Each case builds a testbench of its own, and most of a build is one compiler process, so four
# cases build side by side with one thread each. The RTL cases go through run.sh's CASE. The host
# cases edit a copy of the testbench in a root of its own, which links the copy's RTL and vectors.
CHIP24_CASES := $(CHIP24_RTL)/bench_cases
CHIP24_CASE_JOBS ?= 1

# $(1) case, $(2) sed file from the copy's root, $(3) runs, $(4) line that every run must print
define chip24_rtl_case
rm -rf $(CHIP24_CASES)/$(1); \
mkdir -p $(CHIP24_CASES)/$(1); \
if (cd $(CHIP24_SRC) && CASE=$(2) JOBS=$(CHIP24_CASE_JOBS) OUT=$(CHIP24_CASES)/$(1) tb/run.sh $(3)) \
    > $(CHIP24_CASES)/$(1).log 2>&1; then \
  echo "FAIL $(1): the $(3) runs passed"; exit 1; \
fi; \
for run in $(3); do grep -m 1 "$(4)" $(CHIP24_CASES)/$(1)/$$run.log; done
endef

define chip24_tb_case
root=$(CHIP24_CASES)/$(1); \
rm -rf $$root; \
mkdir -p $$root/tb; \
ln -s $(CHIP24_SRC)/rtl $$root/rtl; \
ln -s $(CHIP24_SRC)/tb/vectors $$root/tb/vectors; \
cp $(CHIP24_SRC)/tb/run.sh $(CHIP24_SRC)/tb/*.sv $$root/tb; \
sed -i -f $(CHIP24_SRC)/tests/cases/$(1).sed $$root/tb/*.sv; \
if cat $(CHIP24_SRC)/tb/*.sv | cmp -s - <(cat $$root/tb/*.sv); then echo "FAIL $(1) changed nothing"; exit 1; fi; \
if JOBS=$(CHIP24_CASE_JOBS) OUT=$$root/sim $$root/tb/run.sh $(2) > $$root/run.log 2>&1; then \
  echo "FAIL $(1): the $(2) run passed"; exit 1; \
fi; \
grep -m 1 "$(3)" $$root/sim/$(2).log
endef

.PHONY: chip24-case-frame_open_reset chip24-case-sclk_high chip24-case-cs_n_late chip24-case-scan_en \
  chip24-case-lms_no_write chip24-case-write_done_lane2 chip24-case-write_done_lane3
CHIP24_BENCH_CASES := chip24-case-frame_open_reset chip24-case-sclk_high chip24-case-cs_n_late \
  chip24-case-scan_en chip24-case-lms_no_write chip24-case-write_done_lane2 chip24-case-write_done_lane3

chip24-bench-cases: chip24-vectors
	$(CHIP24_MAKE) -k -j 4 $(CHIP24_BENCH_CASES)

# SPI front end whose frame flag RST_N clears
chip24-case-frame_open_reset:
	$(call chip24_rtl_case,frame_open_reset,tests/cases/frame_open_reset.sed,cs_n,BENCH FAIL .*DUMP_MASK reset value after a cut frame resumed)

# Host that leaves SPI mode 0, and a functional run that raises SCAN_EN
chip24-case-sclk_high:
	$(call chip24_tb_case,spi_host_sclk_high_at_cs_n,spi,BENCH FAIL .*CS_N fell with SCLK 1)
	grep -m 1 "BENCH FAIL .*first SCLK edge of a frame is a falling one" \
	  $(CHIP24_CASES)/spi_host_sclk_high_at_cs_n/sim/spi.log

chip24-case-cs_n_late:
	$(call chip24_tb_case,spi_host_cs_n_late,spi,BENCH FAIL .*first SCLK edge 8.00 ns after CS_N fell)

chip24-case-scan_en:
	$(call chip24_tb_case,scan_en_raised,spi,BENCH FAIL .*SCAN_EN 1 TEST_MODE 0 in a functional run)

# LMS engine that never writes WEIGHT word 21
chip24-case-lms_no_write:
	$(call chip24_rtl_case,lms_no_write,tests/lms/lms_no_write.sed,lms_limits lms_slope,BENCH FAIL .*weights of channel)

# Weight write that ends before the lane accepts it, in lane 2 as for release 1.1 and in lane 3,
# which only the derivative has
chip24-case-write_done_lane2:
	$(call chip24_rtl_case,write_done_lane2,tests/lms/lms_write_done_early.sed,lms_limits,BENCH FAIL .*lane 2: LMS_CYCLES)

chip24-case-write_done_lane3:
	$(call chip24_rtl_case,write_done_lane3,$(CURDIR)/derivative/cases/lms_write_done_early_lane3.sed,lms_limits,BENCH FAIL .*lane 3: LMS_CYCLES)

# Coincident dumps
# The lms_coincident run on a build of its own, beside two engines that must fail it. Each build
# takes about nine minutes, most of it one compiler process, so the three go side by side.
.PHONY: chip24-bench-coincident chip24-bench-coincident-run chip24-case-lms_start_every_128 \
  chip24-case-lms_three_lanes
chip24-bench-coincident: chip24-vectors
	$(CHIP24_MAKE) -k -j 3 chip24-bench-coincident-run chip24-case-lms_start_every_128 \
	  chip24-case-lms_three_lanes

chip24-bench-coincident-run:
	cd $(CHIP24_SRC) && JOBS=2 OUT=$(CHIP24_RTL)/bench_coincident tb/run.sh lms_coincident

# An engine that takes a pending channel only every 128 cycles, so the last of four waits too long
chip24-case-lms_start_every_128:
	$(call chip24_rtl_case,lms_start_every_128,$(CURDIR)/derivative/cases/lms_start_every_128.sed,lms_coincident,BENCH FAIL .*LMS_CYCLES [0-9]* with [0-9]* channels due in each slot)

# An engine that never sees a dump of lane 3
chip24-case-lms_three_lanes:
	$(call chip24_rtl_case,lms_three_lanes,$(CURDIR)/derivative/cases/lms_three_lanes.sed,lms_coincident,BENCH FAIL .*LMS_PENDING 0x[0-9a-f]* .* expected the last channels)

# Unit benches
# The lane's bench, the smoke test and the lint of kariba_chip24 write under their root's build/,
# so they run from a root that links the copy's sources. Each bad input must fail with its own
# line, and every step runs even after a failure.
CHIP24_UNIT := $(CHIP24_RTL)/unit
CHIP24_LMS_LANES ?= 4
CHIP24_UNIT_STEPS := chip24-unit-lane chip24-unit-lane-wrong chip24-unit-lms chip24-unit-smoke \
  chip24-unit-smoke-wrong chip24-unit-lint chip24-unit-lint-wrong

.PHONY: chip24-unit-root $(CHIP24_UNIT_STEPS)
chip24-unit: chip24-src
	$(CHIP24_MAKE) chip24-unit-root
	@status=0; \
	for step in $(CHIP24_UNIT_STEPS); do \
	  $(CHIP24_MAKE) $$step || { status=1; echo "FAIL $$step"; }; \
	done; \
	exit $$status

chip24-unit-root:
	rm -rf $(CHIP24_UNIT)
	mkdir -p $(CHIP24_UNIT)
	for folder in rtl model tests; do ln -s $(CHIP24_SRC)/$$folder $(CHIP24_UNIT)/$$folder; done

# $(1) script under tests/, $(2) log, $(3) line that the bad input must print
define chip24_unit_wrong
if $(CHIP24_UNIT)/tests/$(1) --wrong > $(CHIP24_UNIT)/$(2) 2>&1; then \
  echo "FAIL $(1) --wrong passed"; exit 1; \
fi; \
grep -m 1 "$(3)" $(CHIP24_UNIT)/$(2)
endef

chip24-unit-lane:
	$(CHIP24_UNIT)/tests/lane/run.sh

chip24-unit-lane-wrong:
	$(call chip24_unit_wrong,lane/run.sh,lane_wrong.log,^FAIL .*expected)

chip24-unit-lms:
	$(MAKE) --no-print-directory -C $(CHIP24_SRC)/tests/lms LANES=$(CHIP24_LMS_LANES) OUT=$(CHIP24_RTL)/lms_rtl \
	  sim wrong ungated silent model

chip24-unit-smoke:
	$(CHIP24_UNIT)/tests/top/run_smoke.sh

# A store arbiter that lets host words into a weight burst unlocked
chip24-unit-smoke-wrong:
	$(call chip24_unit_wrong,top/run_smoke.sh,smoke_wrong.log,^FAIL lane .*unlocked request)

chip24-unit-lint:
	$(CHIP24_UNIT)/tests/top/lint.sh

# A sample counter latched one bit narrow
chip24-unit-lint-wrong:
	$(call chip24_unit_wrong,top/lint.sh,lint_wrong.log,^%Warning-WIDTH.*/pps_latch.sv)

# Sign-off function run
chip24-function: chip24-vectors
	$(SIGNOFF_RUN) $(CHIP24_TOML) --only $(CI_FUNCTION) --out $(CHIP24_RTL)/function

include derivative/mutants/mutants.mk
