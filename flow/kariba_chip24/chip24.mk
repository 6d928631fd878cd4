# Derivative kariba_chip24, included by kariba_chip24.mk

CHIP24 := $(BUILD)/kariba_chip24
CHIP24_MAKE := $(MAKE) --no-print-directory -f $(CURDIR)/kariba_chip24.mk
CHIP24_SDC := constraints/kariba_chip24.sdc
CHIP24_SCAN_SDC := constraints/kariba_chip24_scan.sdc
CHIP24_TOML := signoff/kariba_chip24.toml

.PHONY: chip24-help chip24-src chip24-vectors chip24-synth chip24-floorplan chip24-place
chip24-help:
	@echo "chip24-src chip24-vectors chip24-bench chip24-bench-cases chip24-unit chip24-function chip24-mutant-proofs"
	@echo "chip24-synth chip24-floorplan chip24-place chip24-checks chip24-congestion chip24-pictures chip24-cts"
	@echo "chip24-grt chip24-route chip24-eco chip24-final chip24-gds chip24-routed-report chip24"
	@echo "chip24-own-checks chip24-layout-checks chip24-handoff chip24-signoff chip24-ci-function chip24-ci-early"

# Sources
# The released RTL, testbench, model and unit benches, with derivative/kariba_chip24.patch, in a
# copy. The patch must apply without fuzz. An unchanged RTL keeps its files, so that synthesis does
# not start again.
CHIP24_SRC := $(CHIP24)/src
CHIP24_PATCHES := $(CURDIR)/derivative/kariba_chip24.patch
chip24-src:
	rm -rf $(CHIP24)/src.partial
	mkdir -p $(CHIP24)/src.partial
	cp -r rtl tb model tests $(CHIP24)/src.partial
	rm -rf $(CHIP24)/src.partial/tb/vectors
	for patch in $(CHIP24_PATCHES); do \
	  echo "chip24: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CHIP24)/src.partial < $$patch \
	    || { rm -rf $(CHIP24)/src.partial; echo "chip24: $$patch does not apply"; exit 1; }; \
	done
	if [ -d $(CHIP24_SRC) ] && diff -r -q -x vectors -x __pycache__ $(CHIP24_SRC) $(CHIP24)/src.partial > /dev/null; then \
	  rm -rf $(CHIP24)/src.partial; \
	else \
	  if [ -d $(CHIP24_SRC)/rtl ] && diff -r -q $(CHIP24_SRC)/rtl $(CHIP24)/src.partial/rtl > /dev/null; then \
	    rm -rf $(CHIP24)/src.partial/rtl; mv $(CHIP24_SRC)/rtl $(CHIP24)/src.partial/rtl; \
	  else \
	    rm -f $(CHIP24)/1_*; \
	  fi; \
	  rm -rf $(CHIP24_SRC); mv $(CHIP24)/src.partial $(CHIP24_SRC); \
	fi

# Vectors from the patched generator and reference model
CHIP24_VECTORS := $(CHIP24_SRC)/tb/vectors/generated
chip24-vectors: chip24-src
	$(CHIP24_MAKE) $(CHIP24_VECTORS)

$(CHIP24_VECTORS): $(CHIP24_SRC)/model/gen_vectors.py $(CHIP24_SRC)/model/kariba_model.py $(CHIP24_SRC)/model/lms_slope.py
	rm -rf $(CHIP24_SRC)/tb/vectors
	cd $(CHIP24_SRC) && $${PYTHON_EXE:-python3} model/gen_vectors.py
	touch $@

# Synthesis
chip24-synth: chip24-src
	$(call orfs,kariba_chip24) synth
	scripts/cell_count.sh $(CHIP24)/reports/synth_stat.txt | tee $(CHIP24)/reports/cell_count.txt

chip24-floorplan: chip24-synth
	$(call orfs,kariba_chip24) floorplan

chip24-place: chip24-floorplan
	$(call orfs,kariba_chip24) place
	$(CHIP24_MAKE) chip24-image
	$(CHIP24_MAKE) chip24-checks

# Clock tree, routing and finishing, as at the chip (flow/kariba_chip/chip.mk)
.PHONY: chip24-cts chip24-grt chip24-route chip24-eco chip24-final chip24-gds chip24-extract \
  chip24-report chip24-routed-report chip24 chip24-image chip24-route-image
chip24-cts: chip24-place
	$(call orfs,kariba_chip24) cts
	$(CHIP24_MAKE) $(CHIP24)/4_2_scan_repair.odb

$(CHIP24)/4_2_scan_repair.odb: $(CHIP24)/4_1_cts.odb
	$(call orfs,kariba_chip24) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/scan_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_scan_repair
	cp $@ $(CHIP24)/4_cts.odb

chip24-grt: chip24-cts
	$(call orfs,kariba_chip24) grt

chip24-route: chip24-grt
	$(call orfs,kariba_chip24) route

# Routed ECO in the chip's five sessions (flow/kariba_chip/eco.tcl)
chip24-eco: chip24-route
	$(CHIP24_MAKE) $(CHIP24)/6_1_fill.odb

# $(1) database, $(2) ECO_MODE, $(3) result
chip24_eco_session = \
	for corner in slow fast; do \
	  ROUTED_ODB=$(1) CORNER=$$corner $(call orfs,kariba_chip24) run \
	    RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl RUN_LOG_NAME_STEM=eco_$(2)_extract_$$corner; \
	done; \
	ECO_MODE=$(2) ROUTED_ODB=$(1) ECO_SPEF=$(basename $(1))_slow.spef \
	  ECO_SPEF_FAST=$(basename $(1))_fast.spef ECO_ODB=$(3) $(call orfs,kariba_chip24) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(2)

$(CHIP24)/6_0_decap.odb: $(CHIP24)/5_route.odb
	$(call chip24_eco_session,$<,decap,$@)

$(CHIP24)/6_0_eco.odb: $(CHIP24)/6_0_decap.odb
	$(call chip24_eco_session,$<,func,$@)

# Port-register groups trimmed to the lanes, as in the chip's flow (flow/kariba_chip/chip.mk)
CHIP24_PORTS := $(CHIP24)/ports
$(CHIP24)/6_0_ports.odb: $(CHIP24)/6_0_eco.odb
	for corner in slow fast; do \
	  ROUTED_ODB=$< CORNER=$$corner $(call orfs,kariba_chip24) run \
	    RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl RUN_LOG_NAME_STEM=eco_ports_extract_$$corner; \
	done
	rm -rf $(CHIP24_PORTS)
	$(CHIP24_MAKE) chip24-checks-src
	$(CHIP24_MAKE) chip24-flat-timing CHECK_CHIP24_ODB=$< CHIP24_CHECKS=$(CHIP24_PORTS) || true
	for corner in slow fast; do \
	  grep "^PORT_SKEW" $(CHIP24_PORTS)/flat_timing_func_$$corner.log || exit 1; \
	done
	ECO_MODE=ports ROUTED_ODB=$< ECO_SPEF=$(basename $<)_slow.spef ECO_SPEF_FAST=$(basename $<)_fast.spef \
	  PORT_SKEW_SLOW=$(CHIP24_PORTS)/port_skew_slow.rpt PORT_SKEW_FAST=$(CHIP24_PORTS)/port_skew_fast.rpt \
	  ECO_ODB=$@ $(call orfs,kariba_chip24) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/eco.tcl RUN_LOG_NAME_STEM=6_eco_ports

$(CHIP24)/6_0_timing.odb: $(CHIP24)/6_0_ports.odb
	$(call chip24_eco_session,$<,timing,$@)

$(CHIP24)/6_0_scan.odb: $(CHIP24)/6_0_timing.odb
	$(call chip24_eco_session,$<,scan,$@)

$(CHIP24)/6_1_fill.odb: $(CHIP24)/6_0_scan.odb
	$(call chip24_eco_session,$<,scan_again,$@)

chip24-final: chip24-eco
	$(call orfs,kariba_chip24) finish

# Seal ring and fill in the final GDS, as at the chip
CHIP24_DIE_SIDE := 2917.92
CHIP24_CORE_AREA_UM := 355.2 355.32 2562.72 2562.84
chip24-gds:
	$(chip_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$(CHIP24)/6_final.gds -rd output=$(CHIP24)/6_final_sealed.gds \
	  -rd width=$(CHIP24_DIE_SIDE) -rd height=$(CHIP24_DIE_SIDE) 2>&1 | tee $(CHIP24)/logs/6_sealring.log
	$(chip_klayout) -r flow/kariba_chip/fill.py -rd output=$(CHIP24)/6_final_filling.gds \
	  -rd threads=$(NUM_CORES) -rd core=$(subst $(space),$(comma),$(CHIP24_CORE_AREA_UM)) \
	  $(CHIP24)/6_final_sealed.gds 2>&1 | tee $(CHIP24)/logs/6_fill.log
	mv $(CHIP24)/6_final_filling.gds $(CHIP24)/6_final_filled.gds

# Parasitics at each corner, and timing in both modes at slow and fast
chip24-extract:
	for corner in $(CHIP_CORNERS); do \
	  ROUTED_ODB=$(CHIP24)/6_final.odb CORNER=$$corner \
	    $(call orfs,kariba_chip24) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl \
	    RUN_LOG_NAME_STEM=extract_$$corner; \
	done

chip24-report:
	for corner in slow fast; do \
	  for mode in func scan_shift; do \
	    sdc=$(CHIP24_SDC); [ $$mode = func ] || sdc=$(CHIP24_SCAN_SDC); \
	    STAGE=$(STAGE) SDC=$(CURDIR)/$$sdc MODE=$$mode CORNER=$$corner \
	      REPORT=$(CHIP24)/reports/$(STAGE)_$${mode}_$$corner.rpt \
	      $(call orfs,kariba_chip24) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/report_stage.tcl \
	      RUN_LOG_NAME_STEM=report_$(STAGE)_$${mode}_$$corner; \
	    grep -h "^setup WNS" $(CHIP24)/reports/$(STAGE)_$${mode}_$$corner.rpt; \
	  done; \
	done

chip24-routed-report: chip24-extract
	$(CHIP24_MAKE) chip24-report STAGE=6_final

chip24: chip24-final
	$(CHIP24_MAKE) chip24-gds chip24-routed-report

# Pictures for the run records
CHIP24_LEFS = $(CHIP_LEFS)
chip24-image:
	echo 'read_db $(CHIP24)/3_place.odb; write_def $(CHIP24)/reports/3_place.def' > $(CHIP24)/objects/write_def.tcl
	$(OPENROAD) $(CHIP24)/objects/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/kariba_chip/picture.py \
	  -rd def_file=$(CHIP24)/reports/3_place.def -rd lefs="$(CHIP24_LEFS)" \
	  -rd png=$(CHIP24)/reports/placed.png

chip24-route-image:
	$${PYTHON_EXE:-python3} flow/common/route_picture.py $(CHIP24)/6_final_filled.gds runs/kariba_chip24_routed.png

# Placed derivative: slow-corner timing in both modes, output pads, buses and unit places
.PHONY: chip24-checks
chip24-checks:
	status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP24_SDC); [ $$mode = func ] || sdc=$(CHIP24_SCAN_SDC); \
	  ODB=$(CHIP24)/3_place.odb SDC=$$sdc MODE=$$mode REPORT=$(CHIP24)/reports/place_$$mode.rpt \
	    LIBS="$(CHIP_SLOW_LIBS)" PLATFORM_DIR=$(CHIP_PLATFORM) \
	    $(OPENROAD) flow/kariba_chip/report_place.tcl > $(CHIP24)/logs/place_$$mode.log 2>&1 || status=1; \
	  grep -h "^setup WNS\|FAIL" $(CHIP24)/logs/place_$$mode.log || true; \
	done; \
	exit $$status


# Global-route usage of the derivative (congestion map), and the pictures for runs/
.PHONY: chip24-congestion chip24-pictures
chip24-congestion:
	ODB=$(CHIP24)/5_1_grt.odb BOXES=$(CHIP24)/reports/congestion_boxes.txt \
	  $(OPENROAD) flow/kariba_chip24/congestion_boxes.tcl 2>&1 | grep "CONGESTION" | tee $(CHIP24)/reports/congestion.txt
	! grep -q "CONGESTION FAIL" $(CHIP24)/reports/congestion.txt
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/kariba_chip24/congestion_picture.py \
	  $(CHIP24)/reports/congestion_boxes.txt $(CHIP24)/reports/congestion.png

chip24-pictures: chip24-image chip24-congestion
	cp $(CHIP24)/reports/placed.png runs/kariba_chip24_placed.png
	cp $(CHIP24)/reports/congestion.png runs/kariba_chip24_congestion.png

# Own checks
# The release's check scripts and simulation benches name the top kariba_chip, so the derivative
# runs a copy of them on its own top (derivative/kariba_chip24_checks.patch), with its RTL.
CHIP24_CHECKS_SRC := $(CHIP24)/checks_src
CHIP24_CHECKS := $(BUILD)/checks24
.PHONY: chip24-checks-src
chip24-checks-src: chip24-src
	rm -rf $(CHIP24_CHECKS_SRC)
	mkdir -p $(CHIP24_CHECKS_SRC)
	cp -r $(CHIP24_SRC)/rtl $(CHIP24_SRC)/tests scripts $(CHIP24_CHECKS_SRC)
	mkdir -p $(CHIP24_CHECKS_SRC)/tb
	cp $(CHIP24_SRC)/tb/*.sv $(CHIP24_CHECKS_SRC)/tb
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(CHIP24_CHECKS_SRC) \
	  < derivative/kariba_chip24_checks.patch || { rm -rf $(CHIP24_CHECKS_SRC); exit 1; }

# Databases that the own checks read: the routed derivative once it exists, and the lane
CHECK_CHIP24_ODB ?= $(call level_odb,$(CHIP24))
CHECK_CHIP24_SCRIPTS := $(CHIP24_CHECKS_SRC)/scripts
CHECK_CHIP24_NETLIST = $(CHIP24_CHECKS)/netlist/kariba_chip24/$(basename $(notdir $(CHECK_CHIP24_ODB))).v
CHECK_CHIP24_LANE_NETLIST = $(CHIP24_CHECKS)/netlist/corr_lane/$(basename $(notdir $(CHECK_LANE_ODB))).v

.PHONY: chip24-own-checks chip24-layout-checks chip24-flat-utilization chip24-flat-netlists \
  chip24-flat-timing chip24-grid-em chip24-bus-plan chip24-exceptions chip24-scan-sim \
  chip24-reset-sim chip24-reset-sim-netlist chip24-latency-sim chip24-bonding

# Every check runs even after a failure, so that one run lists all that is open
chip24-own-checks: chip24-checks-src
	@status=0; \
	for check in chip24-bonding chip24-scan-sim chip24-reset-sim chip24-reset-sim-netlist \
	    chip24-latency-sim chip24-layout-checks; do \
	  $(CHIP24_MAKE) $$check || { status=1; echo "chip24: $$check FAILED"; }; \
	done; \
	exit $$status

chip24-layout-checks:
	@status=0; \
	for check in chip24-flat-utilization chip24-flat-timing chip24-grid-em chip24-bus-plan \
	    chip24-exceptions; do \
	  $(CHIP24_MAKE) $$check || status=1; \
	done; \
	exit $$status

# Flat utilization at the derivative's outline
CHIP24_CORE_SIDE := 2207.52
chip24-flat-utilization:
	mkdir -p $(CHIP24_CHECKS)
	CHIP_ODB=$(CHECK_CHIP24_ODB) LANE_ODB=$(CHECK_LANE_ODB) CORE_SIDE_UM=$(CHIP24_CORE_SIDE) \
	  $(CHECK_OPENROAD) scripts/flat_utilization.tcl 2>&1 | tee $(CHIP24_CHECKS)/flat_utilization.log | grep -v "^\["

# Flat timing, one session a mode and corner, with the port-register skew in the func sessions
chip24-flat-netlists:
	mkdir -p $(dir $(CHECK_CHIP24_NETLIST)) $(dir $(CHECK_CHIP24_LANE_NETLIST))
	echo 'read_db $(CHECK_CHIP24_ODB); write_verilog $(CHECK_CHIP24_NETLIST)' > $(CHIP24_CHECKS)/netlist/write_chip.tcl
	echo 'read_db $(CHECK_LANE_ODB); write_verilog $(CHECK_CHIP24_LANE_NETLIST)' > $(CHIP24_CHECKS)/netlist/write_lane.tcl
	$(CHECK_OPENROAD) $(CHIP24_CHECKS)/netlist/write_chip.tcl > $(CHIP24_CHECKS)/netlist/write_chip.log 2>&1
	$(CHECK_OPENROAD) $(CHIP24_CHECKS)/netlist/write_lane.tcl > $(CHIP24_CHECKS)/netlist/write_lane.log 2>&1

chip24-flat-timing: chip24-flat-netlists
	@status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP24_SDC); [ $$mode = func ] || sdc=$(CHIP24_SCAN_SDC); \
	  for corner in slow fast; do \
	    libs="$(FLAT_SLOW_LIBS)"; [ $$corner = slow ] || libs="$(FLAT_FAST_LIBS)"; \
	    skew=; [ $$mode = scan_shift ] || skew=SKEW_REPORT=$(CHIP24_CHECKS)/port_skew_$$corner.rpt; \
	    env CORNER=$$corner MODE=$$mode SDC=$$sdc LIBS="$$libs" \
	      CHIP_NETLIST=$(CHECK_CHIP24_NETLIST) LANE_NETLIST=$(CHECK_CHIP24_LANE_NETLIST) \
	      CHIP_SPEF=$(call stage_spef,$(CHECK_CHIP24_ODB),$$corner) \
	      LANE_SPEF=$(call stage_spef,$(CHECK_LANE_ODB),$$corner) \
	      REPORT=$(CHIP24_CHECKS)/flat_timing_$${mode}_$$corner.rpt $$skew \
	      $(CHECK_STA) $(CHECK_CHIP24_SCRIPTS)/flat_timing.tcl > $(CHIP24_CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^flat \|^FAIL\|^FLAT_TIMING\|^PORT_SKEW" $(CHIP24_CHECKS)/flat_timing_$${mode}_$$corner.log || true; \
	  done; \
	done; \
	exit $$status

# Grid electromigration from the currents of the derivative's sign-off IR-drop run, or else the
# vector-less estimate, each held to 80% of the DC limits
CHIP24_GRID := $(CHIP24_CHECKS)/grid
CHIP24_IR := $(BUILD)/signoff_chip24/ir
CHIP24_CURRENTS ?= $(if $(wildcard $(CHIP24_IR)/VDD.current.csv $(CHIP24_IR)/VSS.current.csv),$(CHIP24_IR)/VDD.current.csv $(CHIP24_IR)/VSS.current.csv,$(CHIP24_GRID)/kariba_chip24.VDD.current.csv $(CHIP24_GRID)/kariba_chip24.VSS.current.csv)
chip24-grid-em:
	mkdir -p $(CHIP24_GRID)
	LEVEL=corr_lane ODB=$(CHECK_LANE_ODB) SDC=$(LANE_SDC) LIBS="$(GRID_LANE_LIBS)" \
	  SPEF=$(call stage_spef,$(CHECK_LANE_ODB),typ) PLATFORM_DIR=$(CHIP_PLATFORM) OUT_DIR=$(CHIP24_GRID) \
	  $(CHECK_OPENROAD) scripts/grid_currents.tcl > $(CHIP24_GRID)/corr_lane_currents.log 2>&1
	LEVEL=kariba_chip24 ODB=$(CHECK_CHIP24_ODB) SDC=$(CHIP24_SDC) LIBS="$(GRID_CHIP_LIBS)" \
	  SPEF=$(call stage_spef,$(CHECK_CHIP24_ODB),typ) PLATFORM_DIR=$(CHIP_PLATFORM) OUT_DIR=$(CHIP24_GRID) \
	  LANE_POWER_FILE=$(CHIP24_GRID)/corr_lane.power.txt \
	  $(CHECK_OPENROAD) scripts/grid_currents.tcl > $(CHIP24_GRID)/kariba_chip24_currents.log 2>&1
	grep -h "mW at" $(CHIP24_GRID)/corr_lane_currents.log $(CHIP24_GRID)/kariba_chip24_currents.log
	ODB=$(CHECK_CHIP24_ODB) CURRENTS="$(CHIP24_CURRENTS)" TECH_LEF=$(CHECK_TECH_LEF) \
	  REPORT=$(CHIP24_GRID)/kariba_chip24_em.rpt \
	  openroad -python -no_splash -threads 2 $(CHECK_CHIP24_SCRIPTS)/grid_em.py 2>&1 | grep -v "^\["

# Bus plan at slow and fast, as the table that the derivative's specification includes and a
# picture of the routes
CHIP24_BUS_TABLE ?= doc/kariba_chip24_bus_plan_table.rst
CHIP24_BUS_PICTURE ?= doc/kariba_chip24_bus_plan.png
chip24_bus_env = ODB=$(CHECK_CHIP24_ODB) LANE_ODB=$(CHECK_LANE_ODB) SDC=$(CHIP24_SDC) \
  SLOW_SPEF=$(call stage_spef,$(CHECK_CHIP24_ODB),slow) FAST_SPEF=$(call stage_spef,$(CHECK_CHIP24_ODB),fast) \
  SLOW_LIBS="$(BUS_SLOW_LIBS)" FAST_LIBS="$(BUS_FAST_LIBS)" FENCE_ODB=$(CHIP24)/2_floorplan.odb \
  PLATFORM_DIR=$(CHIP_PLATFORM) COMMIT="$(BUS_PLAN_COMMIT)" \
  SOURCE="$$(basename $(CHECK_CHIP24_ODB)), sha256 $$(sha256sum $(CHECK_CHIP24_ODB) | cut -c1-16)"
chip24-bus-plan:
	mkdir -p $(CHIP24_CHECKS)
	$(chip24_bus_env) TABLE=$(CHIP24_BUS_TABLE) SHAPES=$(CHIP24_CHECKS)/bus_plan_shapes.tsv \
	  $(CHECK_OPENROAD) $(CHECK_CHIP24_SCRIPTS)/bus_plan.tcl 2>&1 | tee $(CHIP24_CHECKS)/bus_plan.log | grep "^bus \|FAIL\|PASS"
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} $(CHECK_CHIP24_SCRIPTS)/bus_plan_picture.py \
	  $(CHIP24_CHECKS)/bus_plan_shapes.tsv $(CHIP24_BUS_PICTURE) 1100

# Timing exceptions in each mode, with the endpoints that each one matches
chip24-exceptions:
	mkdir -p $(CHIP24_CHECKS)/exceptions
	@status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP24_SDC); [ $$mode = func ] || sdc=$(CHIP24_SCAN_SDC); \
	  ODB=$(CHECK_CHIP24_ODB) SDC=$$sdc MODE=$$mode LIBS="$(EXCEPTION_LIBS)" \
	    LIST=$(CHIP24_CHECKS)/exceptions/$$mode.tsv \
	    $(CHECK_OPENROAD) scripts/timing_exceptions.tcl > $(CHIP24_CHECKS)/exceptions/$$mode.log 2>&1 || status=1; \
	  grep -h "^total \|^PASS\|^FAIL" $(CHIP24_CHECKS)/exceptions/$$mode.log || status=1; \
	done; \
	exit $$status

# Simulations: scan shift through the four chains, four-state reset on the RTL and the netlists,
# and the routed netlist's lane latency
chip24-scan-sim:
	CHIP_ODB=$(CHECK_CHIP24_ODB) LANE_ODB=$(CHECK_LANE_ODB) SCAN_SIM_OUT=$(CHIP24_CHECKS)/scan_sim \
	  $(CHIP24_CHECKS_SRC)/tests/scan/run.sh

chip24-reset-sim:
	RESET_SIM_OUT=$(CHIP24_CHECKS)/reset_sim $(CHIP24_CHECKS_SRC)/tests/reset/run.sh

chip24-reset-sim-netlist:
	NETLIST="$(CHIP24_CHECKS)/scan_sim/kariba_chip.v $(CHIP24_CHECKS)/scan_sim/corr_lane.v" \
	  RESET_SIM_OUT=$(CHIP24_CHECKS)/reset_sim $(CHIP24_CHECKS_SRC)/tests/reset/run.sh

chip24-latency-sim:
	CHIP_ODB=$(CHECK_CHIP24_ODB) LANE_ODB=$(LANE)/6_final.odb LATENCY_SIM_OUT=$(CHIP24_CHECKS)/latency_sim \
	  $(CHIP24_CHECKS_SRC)/tests/latency/run.sh

chip24-bonding:
	mkdir -p $(CHIP24_CHECKS)
	$(MAKE) --no-print-directory chip-bonding BONDING_ODB=$(CHECK_CHIP24_ODB) \
	  BONDING_LOG=$(CHIP24_CHECKS)/bonding.log

# Sign-off of the derivative: both levels from a clean build to GDS, the command at each, the
# own checks and the hand-off views. The lane's sign-off and the RTL checks run beside the
# derivative's flow, each into its own log, and are read back at the end. Each stage's start
# goes into $(CHIP24_TIMES), for the run record.
.PHONY: chip24-signoff chip24-signoff-run
# CHIP24_SIGNOFF_FLAGS go to the derivative's sign-off run only (--record renews its rows of
# runs/signoff.csv). The lane is release 1.1's, and its run keeps comparing release 1.1's record.
CHIP24_SIGNOFF_FLAGS :=
CHIP24_LANE_SIGNOFF_FLAGS :=
CHIP24_RTL_CHECKS := chip24-unit chip24-bench-cases chip24-mutant-proofs
CHIP24_LOGS := $(BUILD)/signoff24_logs
CHIP24_TIMES := $(CHIP24_LOGS)/stage_times.txt
chip24_stamp = echo "$$(date -u '+%F %T') $(1)" >> $(CHIP24_TIMES)
chip24-signoff:
	rm -rf $(LANE) $(CHIP24) $(CHIP24_CHECKS) $(CHIP24_LOGS) $(BUILD)/signoff_lane $(BUILD)/signoff_chip24
	mkdir -p $(CHIP24_LOGS)
	$(call chip24_stamp,start)
	$(CHIP24_MAKE) chip24-vectors
	status=0; \
	( for check in $(CHIP24_RTL_CHECKS); do \
	    if $(CHIP24_MAKE) $$check > $(CHIP24_LOGS)/$$check.log 2>&1; \
	    then echo 0; else echo 1; fi > $(CHIP24_LOGS)/$$check.rc; \
	  done ) & \
	rtl=$$!; \
	$(CHIP24_MAKE) lane lane-views || { wait $$rtl; exit 1; }; \
	$(call chip24_stamp,lane routed); \
	( if signoff run signoff/corr_lane.toml $(CHIP24_LANE_SIGNOFF_FLAGS) --out $(BUILD)/signoff_lane \
	    > $(CHIP24_LOGS)/signoff_lane.log 2>&1; \
	  then echo 0; else echo 1; fi > $(CHIP24_LOGS)/signoff_lane.rc ) & \
	lane=$$!; \
	$(CHIP24_MAKE) chip24-place || status=1; \
	$(call chip24_stamp,derivative placed); \
	$(CHIP24_MAKE) chip24-grt || status=1; \
	$(call chip24_stamp,derivative globally routed); \
	$(CHIP24_MAKE) chip24-route || status=1; \
	$(call chip24_stamp,derivative routed); \
	$(CHIP24_MAKE) chip24-final || status=1; \
	$(call chip24_stamp,derivative final database); \
	$(CHIP24_MAKE) chip24-gds chip24-routed-report || status=1; \
	$(call chip24_stamp,derivative GDS and routed timing); \
	wait $$lane $$rtl || true; \
	$(call chip24_stamp,lane sign-off and RTL checks ended); \
	for check in signoff_lane $(CHIP24_RTL_CHECKS); do \
	  echo "chip24: $$check (log $(CHIP24_LOGS)/$$check.log)"; \
	  tail -n 30 $(CHIP24_LOGS)/$$check.log; \
	  [ "$$(cat $(CHIP24_LOGS)/$$check.rc 2>/dev/null)" = 0 ] || \
	    { status=1; echo "chip24: $$check FAILED"; }; \
	done; \
	signoff run $(CHIP24_TOML) $(CHIP24_SIGNOFF_FLAGS) --out $(BUILD)/signoff_chip24 || status=1; \
	$(call chip24_stamp,derivative sign-off); \
	$(CHIP24_MAKE) chip24-own-checks || { status=1; echo "chip24: own checks FAILED"; }; \
	$(call chip24_stamp,own checks); \
	$(CHIP24_MAKE) chip24-handoff || { status=1; echo "chip24: hand-off FAILED"; }; \
	$(call chip24_stamp,hand-off); \
	exit $$status

# Continuous integration of the derivative: the bench on its RTL, and the early sign-off run on
# its floorplan, which the lane's placed views must precede (make ci places the lane)
.PHONY: chip24-ci-function chip24-ci-early
chip24-ci-function: chip24-vectors
	$(SIGNOFF_RUN) $(CHIP24_TOML) --only lock,design,bench --out $(CI)/chip24_function

chip24-ci-early: chip24-floorplan
	$(SIGNOFF_RUN) $(CHIP24_TOML) --early $(CHIP24)/2_floorplan.odb --out $(CI)/chip24_early


# Function at four lanes, and the hand-off
include flow/kariba_chip24/function.mk
include flow/kariba_chip24/handoff24.mk
