# Checks of the placed and routed levels, included by the Makefile

CHECKS := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECK_STA := sta -threads 2 -exit

# Databases
# Each level's newest stage that the checks understand: the routed database once it exists.
level_odb = $(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb)
CHECK_CHIP_ODB ?= $(call level_odb,$(CHIP))
CHECK_LANE_ODB ?= $(call level_odb,$(LANE))
CHECK_FENCE_ODB ?= $(CHIP)/2_floorplan.odb
# Parasitics of a stage sit beside its database, one file a corner
stage_spef = $(basename $(1))_$(2).spef

# Libraries of the kit at each corner
CHECK_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
CHECK_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_STDCELL_slow := sg13g2_stdcell_slow_1p08V_125C
CHECK_STDCELL_fast := sg13g2_stdcell_fast_1p32V_m40C
CHECK_STDCELL_typ := sg13g2_stdcell_typ_1p20V_25C
CHECK_PADS_slow := sg13g2_io_slow_1p08V_3p0V_125C
CHECK_PADS_fast := sg13g2_io_fast_1p32V_3p6V_m40C
CHECK_PADS_typ := sg13g2_io_typ_1p2V_3p3V_25C
CHECK_SRAM_slow := slow_1p08V_125C
CHECK_SRAM_fast := fast_1p32V_m55C
CHECK_SRAM_typ := typ_1p20V_25C
kit_libs = $(CHIP_PLATFORM)/lib/$(CHECK_STDCELL_$(1)).lib $(CHECK_IO)/$(CHECK_PADS_$(1)).lib \
  $(foreach sram,$(2),$(CHIP_SRAM)/lib/$(sram)_$(CHECK_SRAM_$(1)).lib)

.PHONY: layout-checks flat-utilization flat-netlists flat-timing grid-em bus-plan exceptions \
  check-layout-cases

# Every check runs even after a failure, so that one run shows all that is open
layout-checks:
	@status=0; \
	for check in flat-utilization flat-timing grid-em bus-plan exceptions; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Flat utilization at the fixed outline
flat-utilization:
	mkdir -p $(CHECKS)
	CHIP_ODB=$(CHECK_CHIP_ODB) LANE_ODB=$(CHECK_LANE_ODB) \
	  $(CHECK_OPENROAD) scripts/flat_utilization.tcl 2>&1 | tee $(CHECKS)/flat_utilization.log | grep -v "^\["

# Netlists of the two levels, written from the databases. The file takes its stage's name, from
# which the timing script sees whether the clock tree exists.
CHECK_CHIP_NETLIST := $(CHECKS)/netlist/kariba_chip/$(basename $(notdir $(CHECK_CHIP_ODB))).v
CHECK_LANE_NETLIST := $(CHECKS)/netlist/corr_lane/$(basename $(notdir $(CHECK_LANE_ODB))).v

flat-netlists:
	mkdir -p $(dir $(CHECK_CHIP_NETLIST)) $(dir $(CHECK_LANE_NETLIST))
	echo 'read_db $(CHECK_CHIP_ODB); write_verilog $(CHECK_CHIP_NETLIST)' > $(CHECKS)/netlist/write_chip.tcl
	echo 'read_db $(CHECK_LANE_ODB); write_verilog $(CHECK_LANE_NETLIST)' > $(CHECKS)/netlist/write_lane.tcl
	$(CHECK_OPENROAD) $(CHECKS)/netlist/write_chip.tcl > $(CHECKS)/netlist/write_chip.log 2>&1
	$(CHECK_OPENROAD) $(CHECKS)/netlist/write_lane.tcl > $(CHECKS)/netlist/write_lane.log 2>&1

# Flat timing, one session a mode and corner, and the port-register skew in the func sessions
FLAT_SLOW_LIBS = $(call kit_libs,slow,$(CHECK_SRAMS))
FLAT_FAST_LIBS = $(call kit_libs,fast,$(CHECK_SRAMS))

flat-timing: flat-netlists
	@status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP_SDC); [ $$mode = func ] || sdc=$(CHIP_SCAN_SDC); \
	  for corner in slow fast; do \
	    libs="$(FLAT_SLOW_LIBS)"; [ $$corner = slow ] || libs="$(FLAT_FAST_LIBS)"; \
	    skew=; [ $$mode = scan_shift ] || skew=SKEW_REPORT=$(CHECKS)/port_skew_$$corner.rpt; \
	    env CORNER=$$corner MODE=$$mode SDC=$$sdc LIBS="$$libs" \
	      CHIP_NETLIST=$(CHECK_CHIP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	      CHIP_SPEF=$(call stage_spef,$(CHECK_CHIP_ODB),$$corner) \
	      LANE_SPEF=$(call stage_spef,$(CHECK_LANE_ODB),$$corner) \
	      REPORT=$(CHECKS)/flat_timing_$${mode}_$$corner.rpt $$skew \
	      $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^flat \|^FAIL\|^FLAT_TIMING\|^PORT_SKEW" $(CHECKS)/flat_timing_$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# Grid electromigration of each level from the static currents of the sign-off run's IR-drop
# check (ir/NET.current.csv, the workload's power) where that run exists, otherwise from this
# script's own vector-less estimate at the typical corner and 20% activity. The lane runs first,
# because each lane instance at the chip draws the lane's own total in the estimate.
CHECK_GRID := $(CHECKS)/grid
LANE_IR := $(BUILD)/signoff_lane/ir
CHIP_IR := $(BUILD)/signoff_chip/ir
ir_or_estimate = $(if $(wildcard $(1)/VDD.current.csv $(1)/VSS.current.csv),$(1)/VDD.current.csv $(1)/VSS.current.csv,$(CHECK_GRID)/$(2).VDD.current.csv $(CHECK_GRID)/$(2).VSS.current.csv)
LANE_CURRENTS ?= $(call ir_or_estimate,$(LANE_IR),corr_lane)
CHIP_CURRENTS ?= $(call ir_or_estimate,$(CHIP_IR),kariba_chip)
CHECK_TECH_LEF := $(CHIP_PLATFORM)/lef/sg13g2_tech.lef
GRID_LANE_LIBS = $(CHIP_PLATFORM)/lib/$(CHECK_STDCELL_typ).lib \
  $(foreach sram,$(filter-out RM_IHPSG13_1P_256x64%,$(CHECK_SRAMS)),$(CHIP_SRAM)/lib/$(sram)_$(CHECK_SRAM_typ).lib)
GRID_CHIP_LIBS = $(call kit_libs,typ,RM_IHPSG13_1P_256x64_c2_bm_bist) $(LANE)/views/corr_lane_typ.lib

grid-em:
	mkdir -p $(CHECK_GRID)
	LEVEL=corr_lane ODB=$(CHECK_LANE_ODB) SDC=$(LANE_SDC) LIBS="$(GRID_LANE_LIBS)" \
	  SPEF=$(call stage_spef,$(CHECK_LANE_ODB),typ) PLATFORM_DIR=$(CHIP_PLATFORM) OUT_DIR=$(CHECK_GRID) \
	  $(CHECK_OPENROAD) scripts/grid_currents.tcl > $(CHECK_GRID)/corr_lane_currents.log 2>&1
	LEVEL=kariba_chip ODB=$(CHECK_CHIP_ODB) SDC=$(CHIP_SDC) LIBS="$(GRID_CHIP_LIBS)" \
	  SPEF=$(call stage_spef,$(CHECK_CHIP_ODB),typ) PLATFORM_DIR=$(CHIP_PLATFORM) OUT_DIR=$(CHECK_GRID) \
	  LANE_POWER_FILE=$(CHECK_GRID)/corr_lane.power.txt \
	  $(CHECK_OPENROAD) scripts/grid_currents.tcl > $(CHECK_GRID)/kariba_chip_currents.log 2>&1
	grep -h "mW at" $(CHECK_GRID)/corr_lane_currents.log $(CHECK_GRID)/kariba_chip_currents.log
	@status=0; \
	ODB=$(CHECK_LANE_ODB) CURRENTS="$(LANE_CURRENTS)" TECH_LEF=$(CHECK_TECH_LEF) \
	  REPORT=$(CHECK_GRID)/corr_lane_em.rpt \
	  openroad -python -no_splash -threads 2 scripts/grid_em.py 2>&1 | grep -v "^\[" || status=1; \
	ODB=$(CHECK_CHIP_ODB) CURRENTS="$(CHIP_CURRENTS)" TECH_LEF=$(CHECK_TECH_LEF) \
	  REPORT=$(CHECK_GRID)/kariba_chip_em.rpt \
	  openroad -python -no_splash -threads 2 scripts/grid_em.py 2>&1 | grep -v "^\[" || status=1; \
	exit $$status

# Bus plan of the chip at slow and fast, as the table that the specification includes and a
# picture of the routes. Both are committed, and each names the database and commit.
BUS_LANE_VIEWS = $(dir $(CHECK_LANE_ODB))views
BUS_SLOW_LIBS = $(call kit_libs,slow,RM_IHPSG13_1P_256x64_c2_bm_bist) $(BUS_LANE_VIEWS)/corr_lane_slow.lib
BUS_FAST_LIBS = $(call kit_libs,fast,RM_IHPSG13_1P_256x64_c2_bm_bist) $(BUS_LANE_VIEWS)/corr_lane_fast.lib
BUS_PLAN_TABLE ?= doc/bus_plan_table.rst
BUS_PLAN_PICTURE ?= doc/bus_plan.png
BUS_PLAN_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
bus_plan_env = ODB=$(CHECK_CHIP_ODB) LANE_ODB=$(CHECK_LANE_ODB) SDC=$(CHIP_SDC) \
  SLOW_SPEF=$(call stage_spef,$(CHECK_CHIP_ODB),slow) FAST_SPEF=$(call stage_spef,$(CHECK_CHIP_ODB),fast) \
  SLOW_LIBS="$(BUS_SLOW_LIBS)" FAST_LIBS="$(BUS_FAST_LIBS)" FENCE_ODB=$(CHECK_FENCE_ODB) \
  PLATFORM_DIR=$(CHIP_PLATFORM) COMMIT="$(BUS_PLAN_COMMIT)" \
  SOURCE="$$(basename $(CHECK_CHIP_ODB)), sha256 $$(sha256sum $(CHECK_CHIP_ODB) | cut -c1-16)"

bus-plan:
	mkdir -p $(CHECKS)
	$(bus_plan_env) TABLE=$(BUS_PLAN_TABLE) SHAPES=$(CHECKS)/bus_plan_shapes.tsv \
	  $(CHECK_OPENROAD) scripts/bus_plan.tcl 2>&1 | tee $(CHECKS)/bus_plan.log | grep "^bus \|FAIL\|PASS"
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/bus_plan_picture.py \
	  $(CHECKS)/bus_plan_shapes.tsv $(BUS_PLAN_PICTURE) 1100

# Timing exceptions of the chip in each mode, with the endpoints that each one matches on the
# routed database. Parasitics are left out, because they don't change which paths exist.
EXCEPTION_LIBS = $(call kit_libs,slow,RM_IHPSG13_1P_256x64_c2_bm_bist) $(BUS_LANE_VIEWS)/corr_lane_slow.lib

exceptions:
	mkdir -p $(CHECKS)/exceptions
	@status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP_SDC); [ $$mode = func ] || sdc=$(CHIP_SCAN_SDC); \
	  ODB=$(CHECK_CHIP_ODB) SDC=$$sdc MODE=$$mode LIBS="$(EXCEPTION_LIBS)" \
	    LIST=$(CHECKS)/exceptions/$$mode.tsv \
	    $(CHECK_OPENROAD) scripts/timing_exceptions.tcl > $(CHECKS)/exceptions/$$mode.log 2>&1 || status=1; \
	  grep -h "^total \|^PASS\|^FAIL" $(CHECKS)/exceptions/$$mode.log || status=1; \
	done; \
	exit $$status

# Each check must fail on its bad input in tests/cases, with the line that the input is meant to
# cause. The flat timing and skew cases run the func session at the slow corner only.
CASES := $(CURDIR)/tests/cases
CASE_LOGS := $(CHECKS)/cases

check-layout-cases: flat-netlists
	@mkdir -p $(CASE_LOGS); \
	failed=0; \
	expect_failure() { \
	  local name=$$1 pattern=$$2; shift 2; \
	  if env "$$@" > $(CASE_LOGS)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the check passed"; failed=$$((failed + 1)); \
	  elif line=$$(grep -E -m1 "$$pattern" $(CASE_LOGS)/$$name.log); then \
	    echo "ok   $$name: $$line"; \
	  else \
	    echo "FAIL $$name: no line matching '$$pattern' in $(CASE_LOGS)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect_failure lane_moved '^FAIL sram .*not inside the chip core' \
	  CHIP_ODB=$(CHECK_CHIP_ODB) LANE_ODB=$(CHECK_LANE_ODB) MUTATION=$(CASES)/kariba_chip_lane_moved.tcl \
	  $(CHECK_OPENROAD) scripts/flat_utilization.tcl; \
	expect_failure outline_old '^FAIL outline: the core is' \
	  CHIP_ODB=$(CHECK_CHIP_ODB) LANE_ODB=$(CHECK_LANE_ODB) CORE_SIDE_UM=2086.56 \
	  $(CHECK_OPENROAD) scripts/flat_utilization.tcl; \
	flat="CORNER=slow MODE=func SDC=$(CHIP_SDC) CHIP_NETLIST=$(CHECK_CHIP_NETLIST) \
	  CHIP_SPEF=$(call stage_spef,$(CHECK_CHIP_ODB),slow) LANE_SPEF=$(call stage_spef,$(CHECK_LANE_ODB),slow)"; \
	expect_failure lane_stub '^FAIL lanes: .*stub' \
	  $$flat LIBS="$(FLAT_SLOW_LIBS)" LANE_NETLIST=$(CASES)/corr_lane_stub.v REPORT=$(CASE_LOGS)/lane_stub.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl; \
	expect_failure lane_clock_late '^FAIL skew: .*gen_lane\[1\]' \
	  $$flat LIBS="$(FLAT_SLOW_LIBS)" LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  MUTATION=$(CASES)/kariba_chip_lane_clock_late.tcl REPORT=$(CASE_LOGS)/lane_clock_late.rpt \
	  SKEW_REPORT=$(CASE_LOGS)/lane_clock_late_skew.rpt $(CHECK_STA) scripts/flat_timing.tcl; \
	expect_failure grid_overload '^FAIL VDD TopMetal1 .*of the limit' \
	  ODB=$(CHECK_LANE_ODB) CURRENTS=$(CASES)/corr_lane_overload.VDD.current.csv \
	  TECH_LEF=$(CHECK_TECH_LEF) REPORT=$(CASE_LOGS)/grid_overload.rpt \
	  openroad -python -no_splash -threads 2 scripts/grid_em.py; \
	expect_failure grid_overload_via '^FAIL VDD TopVia1 .*of the limit' \
	  ODB=$(CHECK_LANE_ODB) CURRENTS=$(CASES)/corr_lane_overload.VDD.current.csv \
	  TECH_LEF=$(CHECK_TECH_LEF) REPORT=$(CASE_LOGS)/grid_overload.rpt \
	  openroad -python -no_splash -threads 2 scripts/grid_em.py; \
	expect_failure bus_no_margin '^FAIL bus broadcast S0 to S1: setup slack .* at slow' \
	  $(bus_plan_env) MUTATION=$(CASES)/kariba_chip_bus_no_margin.tcl TABLE=$(CASE_LOGS)/bus_no_margin.rst \
	  SHAPES=$(CASE_LOGS)/bus_no_margin_shapes.tsv $(CHECK_OPENROAD) scripts/bus_plan.tcl; \
	expect_failure exception_unmatched '^FAIL exception func corr_lane_exception_unmatched.sdc:6 matches no endpoint' \
	  ODB=$(CHECK_LANE_ODB) SDC=$(CASES)/corr_lane_exception_unmatched.sdc MODE=func \
	  LIBS="$(call kit_libs,slow,$(filter-out RM_IHPSG13_1P_256x64%,$(CHECK_SRAMS)))" \
	  $(CHECK_OPENROAD) scripts/timing_exceptions.tcl; \
	if [ $$failed -gt 0 ]; then echo "check-layout-cases: $$failed cases did not fail as expected"; exit 1; fi; \
	echo "check-layout-cases: every case failed as expected"
