# Hand-off views and reports of the derivative, included by flow/kariba_chip24/chip24.mk
# As make handoff for the release (scripts/handoff/handoff.mk), with the derivative's names and
# the hand-off scripts of the checks' copy.

CHIP24_HANDOFF ?= $(BUILD)/handoff24
CHIP24_SIGNOFF := $(BUILD)/signoff_chip24
CHIP24_HANDOFF_SCRIPTS := $(CHECK_CHIP24_SCRIPTS)/handoff
CHIP24_HANDOFF_REPORTS := $(CHIP24_HANDOFF)/reports
CHIP24_HANDOFF_LOGS := $(CHIP24_HANDOFF)/logs
chip24_handoff_libs = $(call kit_libs,$(1),RM_IHPSG13_1P_256x64_c2_bm_bist) $(LANE)/views/corr_lane_$(1).lib

.PHONY: chip24-handoff chip24-handoff-views chip24-handoff-reports
chip24-handoff: chip24-checks-src
	@status=0; \
	for part in chip24-handoff-views chip24-handoff-reports; do \
	  $(CHIP24_MAKE) $$part || { status=1; echo "chip24-handoff: $$part FAILED"; }; \
	done; \
	$(CHIP24_MAKE) chip24-handoff-manifest || status=1; \
	exit $$status

# Views: GDS, abstracts, netlists, parasitics, sign-off's constraints and the chip's Liberty
chip24-handoff-views:
	rm -rf $(addprefix $(CHIP24_HANDOFF)/,gds lef lib netlist spef sdc)
	mkdir -p $(addprefix $(CHIP24_HANDOFF)/,gds lef lib spef sdc) $(CHIP24_HANDOFF_LOGS)
	$(call handoff_newer,$(CHIP24)/6_final_filled.gds,$(CHIP24)/6_final.odb)
	cp $(CHIP24)/6_final_filled.gds $(CHIP24_HANDOFF)/gds/kariba_chip24.gds
	cp $(LANE)/views/corr_lane.lef $(CHIP24_HANDOFF)/lef/
	cp $(LANE)/views/corr_lane_*.lib $(CHIP24_HANDOFF)/lib/
	ODB=$(CHIP24)/6_final.odb OUT_DIR=$(CHIP24_HANDOFF) WRITE_LEF=1 \
	  $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/write_views.tcl > $(CHIP24_HANDOFF_LOGS)/views_kariba_chip24.log 2>&1
	ODB=$(LANE)/6_final.odb OUT_DIR=$(CHIP24_HANDOFF) \
	  $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/write_views.tcl > $(CHIP24_HANDOFF_LOGS)/views_corr_lane.log 2>&1
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(CHIP24)/6_final_$$corner.spef $(CHIP24_HANDOFF)/spef/kariba_chip24_$$corner.spef; \
	  cp $(LANE)/6_final_$$corner.spef $(CHIP24_HANDOFF)/spef/corr_lane_$$corner.spef; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
	  LIBS="$(call chip24_handoff_libs,$(corner))" ODB=$(CHIP24)/6_final.odb \
	    SIGNOFF_SDC=$(CHIP24_SIGNOFF)/timing/$(mode)/$(signoff_corner_$(corner))/effective.sdc \
	    SDC=$(CHIP24_HANDOFF)/sdc/kariba_chip24_$(mode)_$(corner).sdc \
	    $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/write_sdc.tcl \
	    > $(CHIP24_HANDOFF_LOGS)/sdc_kariba_chip24_$(mode)_$(corner).log 2>&1; \
	  LIBS="$(call handoff_lane_libs,$(corner))" ODB=$(LANE)/6_final.odb \
	    SIGNOFF_SDC=$(BUILD)/signoff_lane/timing/$(mode)/$(signoff_corner_$(corner))/effective.sdc \
	    SDC=$(CHIP24_HANDOFF)/sdc/corr_lane_$(mode)_$(corner).sdc \
	    $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/write_sdc.tcl \
	    > $(CHIP24_HANDOFF_LOGS)/sdc_corr_lane_$(mode)_$(corner).log 2>&1;))
	$(foreach corner,$(HANDOFF_CORNERS), \
	  CORNER=$(corner) LIBS="$(call chip24_handoff_libs,$(corner))" ODB=$(CHIP24)/6_final.odb \
	    SDC=$(CHIP24_HANDOFF)/sdc/kariba_chip24_func_$(corner).sdc \
	    SPEF=$(CHIP24_HANDOFF)/spef/kariba_chip24_$(corner).spef \
	    LIBERTY=$(CHIP24_HANDOFF)/lib/kariba_chip24_$(corner).lib \
	    $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/write_liberty.tcl \
	    > $(CHIP24_HANDOFF_LOGS)/liberty_$(corner).log 2>&1;)

# Reports: timing in each mode and corner on the handed-over SDC and SPEF, IR drop and grid
# electromigration from sign-off's IR run, bonding and the bus plan
chip24-handoff-reports:
	mkdir -p $(CHIP24_HANDOFF_REPORTS) $(CHIP24_HANDOFF_LOGS)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    libs="$(call chip24_handoff_libs,slow)"; [ $$corner = slow ] || libs="$(call chip24_handoff_libs,fast)"; \
	    [ $$corner != typ ] || libs="$(call chip24_handoff_libs,typ)"; \
	    CORNER=$$corner MODE=$$mode LIBS="$$libs" ODB=$(CHIP24)/6_final.odb \
	      SDC=$(CHIP24_HANDOFF)/sdc/kariba_chip24_$${mode}_$$corner.sdc \
	      SPEF=$(CHIP24_HANDOFF)/spef/kariba_chip24_$$corner.spef \
	      REPORT=$(CHIP24_HANDOFF_REPORTS)/timing_$${mode}_$$corner.rpt \
	      $(HANDOFF_OPENROAD) $(CHIP24_HANDOFF_SCRIPTS)/timing_report.tcl \
	      > $(CHIP24_HANDOFF_LOGS)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^timing " $(CHIP24_HANDOFF_LOGS)/timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} $(CHIP24_HANDOFF_SCRIPTS)/ir_map.py kariba_chip24 \
	  $(CHIP24_SIGNOFF)/ir 24 $(CHIP24_HANDOFF_REPORTS) || status=1; \
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} $(CHIP24_HANDOFF_SCRIPTS)/ir_map.py corr_lane \
	  $(BUILD)/signoff_lane/ir 12 $(CHIP24_HANDOFF_REPORTS) || status=1; \
	ODB=$(CHIP24)/6_final.odb CURRENTS="$(CHIP24_SIGNOFF)/ir/VDD.current.csv $(CHIP24_SIGNOFF)/ir/VSS.current.csv" \
	  TECH_LEF=$(CHECK_TECH_LEF) REPORT=$(CHIP24_HANDOFF_REPORTS)/em_kariba_chip24.rpt \
	  openroad -python -no_splash -threads 3 $(CHECK_CHIP24_SCRIPTS)/grid_em.py 2>&1 | grep "GRID_EM" || status=1; \
	ODB=$(LANE)/6_final.odb CURRENTS="$(BUILD)/signoff_lane/ir/VDD.current.csv $(BUILD)/signoff_lane/ir/VSS.current.csv" \
	  TECH_LEF=$(CHECK_TECH_LEF) REPORT=$(CHIP24_HANDOFF_REPORTS)/em_corr_lane.rpt \
	  openroad -python -no_splash -threads 3 $(CHECK_CHIP24_SCRIPTS)/grid_em.py 2>&1 | grep "GRID_EM" || status=1; \
	ODB=$(CHIP24)/6_final.odb TABLE=doc/bonding.rst \
	  $(HANDOFF_OPENROAD) scripts/handoff/pad_order.tcl > $(CHIP24_HANDOFF_REPORTS)/bonding.rpt 2>&1 || status=1; \
	ODB=$(CHIP24)/6_final.odb TABLE=doc/bonding.rst \
	  $(HANDOFF_OPENROAD) scripts/bonding/check_bonding.tcl >> $(CHIP24_HANDOFF_REPORTS)/bonding.rpt 2>&1 || status=1; \
	grep -h "PAD_ORDER\|BONDING" $(CHIP24_HANDOFF_REPORTS)/bonding.rpt; \
	$(CHIP24_MAKE) chip24-bus-plan CHIP24_CHECKS=$(CHIP24_HANDOFF_LOGS) BUS_PLAN_COMMIT="$(HANDOFF_COMMIT)" \
	  CHECK_CHIP24_ODB=$(CHIP24)/6_final.odb CHIP24_BUS_TABLE=$(CHIP24_HANDOFF_REPORTS)/bus_plan_table.rst \
	  CHIP24_BUS_PICTURE=$(CHIP24_HANDOFF_REPORTS)/bus_plan.png || status=1; \
	exit $$status

# Manifest, and the check that sign-off judged the databases that are handed over
chip24-handoff-manifest:
	mkdir -p $(CHIP24_HANDOFF_REPORTS)
	log=$(CHIP24_CHECKS)/latency_sim/netlist/run.log; \
	if [ -f $$log ] && [ $$log -nt $(CHIP24)/6_final.odb ]; then \
	  cp $$log $(CHIP24_HANDOFF_REPORTS)/latency.log; \
	else \
	  rm -f $(CHIP24_HANDOFF_REPORTS)/latency.log; \
	fi
	HANDOFF=$(CHIP24_HANDOFF) TOP=kariba_chip24 CHIP=$(CHIP24) LANE=$(LANE) CHIP_SIGNOFF=$(CHIP24_SIGNOFF) \
	  LANE_SIGNOFF=$(BUILD)/signoff_lane COMMIT="$(HANDOFF_COMMIT)" SRAM_LIB=$(CHIP_SRAM) \
	  SRAMS="$(HANDOFF_SRAMS)" LATENCY_LOG=$(CHIP24_HANDOFF_REPORTS)/latency.log \
	  python3 $(CHIP24_HANDOFF_SCRIPTS)/manifest.py
