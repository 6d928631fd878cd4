# Hand-off views and reports of the routed levels, included by the Makefile

# Sources
# The routed databases of both levels, their extractions and the sign-off runs that judged them.
# Each can be pointed elsewhere, for example at a copy of an earlier run.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHIP ?= $(CHIP)
HANDOFF_LANE ?= $(LANE)
HANDOFF_CHIP_SIGNOFF ?= $(BUILD)/signoff_chip
HANDOFF_LANE_SIGNOFF ?= $(BUILD)/signoff_lane
HANDOFF_LATENCY_LOG ?= $(BUILD)/latency_sim/netlist/run.log
HANDOFF_FENCE_ODB ?= $(HANDOFF_CHIP)/2_floorplan.odb
HANDOFF_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)

HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 3 -exit
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan_shift
HANDOFF_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Sign-off's names of the corners
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

# Libraries of each level at one corner
handoff_chip_libs = $(call kit_libs,$(1),RM_IHPSG13_1P_256x64_c2_bm_bist) $(HANDOFF_LANE)/views/corr_lane_$(1).lib
handoff_lane_libs = $(call kit_libs,$(1),RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)

.PHONY: handoff handoff-views handoff-reports handoff-timing handoff-power handoff-bonding \
  handoff-bus-plan handoff-manifest handoff-bonding-cases

# Every part runs even after a failure, so that one run shows all that is missing
handoff:
	@status=0; \
	for part in handoff-views handoff-reports; do \
	  $(MAKE) --no-print-directory $$part || { status=1; echo "handoff: $$part FAILED"; }; \
	done; \
	$(MAKE) --no-print-directory handoff-manifest || status=1; \
	exit $$status

# Views
# The sources must be newer than the database they come from, or they belong to an older run.
handoff_newer = test -f $(1) && test $(1) -nt $(2) || { echo "HANDOFF FAIL: $(1) is missing or older than $(2)"; exit 1; }

handoff-views:
	rm -rf $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF_LOGS)
	$(call handoff_newer,$(HANDOFF_CHIP)/6_final_filled.gds,$(HANDOFF_CHIP)/6_final.odb)
	cp $(HANDOFF_CHIP)/6_final_filled.gds $(HANDOFF)/gds/kariba_chip.gds
	for view in corr_lane.lef corr_lane_slow.lib corr_lane_typ.lib corr_lane_fast.lib; do \
	  $(call handoff_newer,$(HANDOFF_LANE)/views/$$view,$(HANDOFF_LANE)/6_final.odb); \
	done
	cp $(HANDOFF_LANE)/views/corr_lane.lef $(HANDOFF)/lef/
	cp $(HANDOFF_LANE)/views/corr_lane_*.lib $(HANDOFF)/lib/
	ODB=$(HANDOFF_CHIP)/6_final.odb OUT_DIR=$(HANDOFF) WRITE_LEF=1 \
	  $(HANDOFF_OPENROAD) scripts/handoff/write_views.tcl > $(HANDOFF_LOGS)/views_kariba_chip.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/views_kariba_chip.log; exit 1; }
	ODB=$(HANDOFF_LANE)/6_final.odb OUT_DIR=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) scripts/handoff/write_views.tcl > $(HANDOFF_LOGS)/views_corr_lane.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/views_corr_lane.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  for level in kariba_chip corr_lane; do \
	    folder=$(HANDOFF_CHIP); [ $$level = kariba_chip ] || folder=$(HANDOFF_LANE); \
	    $(call handoff_newer,$$folder/6_final_$$corner.spef,$$folder/6_final.odb); \
	    cp $$folder/6_final_$$corner.spef $(HANDOFF)/spef/$${level}_$$corner.spef; \
	  done; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  LIBS="$(call handoff_chip_libs,$(corner))" ODB=$(HANDOFF_CHIP)/6_final.odb \
	    SIGNOFF_SDC=$(HANDOFF_CHIP_SIGNOFF)/timing/$(mode)/$(signoff_corner_$(corner))/effective.sdc \
	    SDC=$(HANDOFF)/sdc/kariba_chip_$(mode)_$(corner).sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/sdc_kariba_chip_$(mode)_$(corner).log 2>&1 \
	      || { tail -3 $(HANDOFF_LOGS)/sdc_kariba_chip_$(mode)_$(corner).log; exit 1; }; \
	  LIBS="$(call handoff_lane_libs,$(corner))" ODB=$(HANDOFF_LANE)/6_final.odb \
	    SIGNOFF_SDC=$(HANDOFF_LANE_SIGNOFF)/timing/$(mode)/$(signoff_corner_$(corner))/effective.sdc \
	    SDC=$(HANDOFF)/sdc/corr_lane_$(mode)_$(corner).sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/sdc_corr_lane_$(mode)_$(corner).log 2>&1 \
	      || { tail -3 $(HANDOFF_LOGS)/sdc_corr_lane_$(mode)_$(corner).log; exit 1; };))
	$(foreach corner,$(HANDOFF_CORNERS), \
	  CORNER=$(corner) LIBS="$(call handoff_chip_libs,$(corner))" ODB=$(HANDOFF_CHIP)/6_final.odb \
	    SDC=$(HANDOFF)/sdc/kariba_chip_func_$(corner).sdc SPEF=$(HANDOFF)/spef/kariba_chip_$(corner).spef \
	    LIBERTY=$(HANDOFF)/lib/kariba_chip_$(corner).lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_liberty.tcl > $(HANDOFF_LOGS)/liberty_$(corner).log 2>&1 \
	      || { tail -3 $(HANDOFF_LOGS)/liberty_$(corner).log; exit 1; };)
	ls $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc

# Reports
handoff-reports:
	@status=0; \
	for part in handoff-timing handoff-power handoff-bonding handoff-bus-plan; do \
	  $(MAKE) --no-print-directory $$part || { status=1; echo "handoff: $$part FAILED"; }; \
	done; \
	exit $$status

# Timing of the chip in each mode at each corner, with the hand-off's own SDC and SPEF, so that
# the reports time exactly what is handed over
handoff-timing:
	mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  CORNER=$(corner) MODE=$(mode) LIBS="$(call handoff_chip_libs,$(corner))" ODB=$(HANDOFF_CHIP)/6_final.odb \
	    SDC=$(HANDOFF)/sdc/kariba_chip_$(mode)_$(corner).sdc SPEF=$(HANDOFF)/spef/kariba_chip_$(corner).spef \
	    REPORT=$(HANDOFF_REPORTS)/timing_$(mode)_$(corner).rpt \
	    $(HANDOFF_OPENROAD) scripts/handoff/timing_report.tcl > $(HANDOFF_LOGS)/timing_$(mode)_$(corner).log 2>&1 \
	      || { tail -3 $(HANDOFF_LOGS)/timing_$(mode)_$(corner).log; exit 1; }; \
	  grep -h "^timing " $(HANDOFF_LOGS)/timing_$(mode)_$(corner).log;))

# Static IR drop of each level from its sign-off run, with a map per rail, and the grid's
# electromigration from the same run's currents. The limits are the specification's shares of
# the 3% (1% in the lane, 2% at the top).
handoff-power:
	mkdir -p $(HANDOFF_REPORTS)
	@status=0; \
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/handoff/ir_map.py kariba_chip \
	  $(HANDOFF_CHIP_SIGNOFF)/ir 24 $(HANDOFF_REPORTS) || status=1; \
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} scripts/handoff/ir_map.py corr_lane \
	  $(HANDOFF_LANE_SIGNOFF)/ir 12 $(HANDOFF_REPORTS) || status=1; \
	for level in kariba_chip corr_lane; do \
	  folder=$(HANDOFF_CHIP); run=$(HANDOFF_CHIP_SIGNOFF); \
	  [ $$level = kariba_chip ] || { folder=$(HANDOFF_LANE); run=$(HANDOFF_LANE_SIGNOFF); }; \
	  ODB=$$folder/6_final.odb CURRENTS="$$run/ir/VDD.current.csv $$run/ir/VSS.current.csv" \
	    TECH_LEF=$(CHECK_TECH_LEF) REPORT=$(HANDOFF_REPORTS)/em_$$level.rpt \
	    openroad -python -no_splash -threads 3 scripts/grid_em.py 2>&1 | grep -v "^\[" || status=1; \
	done; \
	exit $$status

# Bond wires by the package rules and pad order against the bonding table, on the routed chip
handoff-bonding:
	mkdir -p $(HANDOFF_REPORTS)
	@status=0; \
	ODB=$(HANDOFF_CHIP)/6_final.odb TABLE=doc/bonding.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff/pad_order.tcl > $(HANDOFF_REPORTS)/bonding.rpt 2>&1 || status=1; \
	ODB=$(HANDOFF_CHIP)/6_final.odb TABLE=doc/bonding.rst \
	  $(HANDOFF_OPENROAD) scripts/bonding/check_bonding.tcl >> $(HANDOFF_REPORTS)/bonding.rpt 2>&1 || status=1; \
	grep -h "PAD_ORDER\|BONDING\|^FAIL" $(HANDOFF_REPORTS)/bonding.rpt; \
	exit $$status

# The pad-order check must fail on each bad table kept in tests/cases. The swapped signals keep
# every wire legal, so that table is named apart from the bonding check's own cases.
handoff-bonding-cases:
	mkdir -p $(HANDOFF_LOGS)
	for table in tests/cases/bonding_*.rst tests/cases/pad_order_*.rst; do \
	  log=$(HANDOFF_LOGS)/pad_order_$$(basename $$table .rst).log; \
	  if ODB=$(HANDOFF_CHIP)/6_final.odb TABLE=$$table $(HANDOFF_OPENROAD) scripts/handoff/pad_order.tcl \
	      > $$log 2>&1; then \
	    echo "pad_order.tcl passed the bad table $$table"; exit 1; \
	  fi; \
	  grep -H "^FAIL\|PAD_ORDER FAIL" $$log; \
	done

# Bus plan of the same chip, into the reports beside the copy that the specification includes
handoff-bus-plan:
	$(MAKE) --no-print-directory bus-plan CHECKS=$(HANDOFF_LOGS) \
	  CHECK_CHIP_ODB=$(HANDOFF_CHIP)/6_final.odb CHECK_LANE_ODB=$(HANDOFF_LANE)/6_final.odb \
	  CHECK_FENCE_ODB=$(HANDOFF_FENCE_ODB) BUS_PLAN_COMMIT="$(HANDOFF_COMMIT)" \
	  BUS_PLAN_TABLE=$(HANDOFF_REPORTS)/bus_plan_table.rst BUS_PLAN_PICTURE=$(HANDOFF_REPORTS)/bus_plan.png

# The lane-latency simulation is one of sign-off's own checks (make latency-sim). Its log is
# taken only when it is newer than the chip's database.
handoff-manifest:
	mkdir -p $(HANDOFF_REPORTS)
	if [ -f $(HANDOFF_LATENCY_LOG) ] && [ $(HANDOFF_LATENCY_LOG) -nt $(HANDOFF_CHIP)/6_final.odb ]; then \
	  cp $(HANDOFF_LATENCY_LOG) $(HANDOFF_REPORTS)/latency.log; \
	else \
	  rm -f $(HANDOFF_REPORTS)/latency.log; \
	fi
	HANDOFF=$(HANDOFF) CHIP=$(HANDOFF_CHIP) LANE=$(HANDOFF_LANE) CHIP_SIGNOFF=$(HANDOFF_CHIP_SIGNOFF) \
	  LANE_SIGNOFF=$(HANDOFF_LANE_SIGNOFF) COMMIT="$(HANDOFF_COMMIT)" SRAM_LIB=$(CHIP_SRAM) \
	  SRAMS="$(HANDOFF_SRAMS)" LATENCY_LOG=$(HANDOFF_REPORTS)/latency.log \
	  python3 scripts/handoff/manifest.py
