# Kariba-COR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
BUILD := $(CURDIR)/build
export TMPDIR := /tmp

# One flow run per level: flow/LEVEL/config.mk, with every stage database in build/LEVEL/
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1) \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects
endef

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# A project script in an openroad session with the flow's variables, logged to LOG_DIR/NAME.log
lane_run = $(call orfs,corr_lane) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: help
help:
	@echo "lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane lane-abstract lane-views lane-image lane-route-image"
	@echo "lane-checks check-cases model-test model-test-case chip-synth chip-place ci signoff clean-lane"
	@echo "reset-sim reset-sim-netlist scan-sim sim-checks latency-sim layout-checks exceptions check-layout-cases bench-cases"

# Lane
LANE := $(BUILD)/corr_lane
LANE_SDC := constraints/corr_lane.sdc
LANE_SCAN_SDC := constraints/corr_lane_scan.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane
lane-synth:
	$(call orfs,corr_lane) synth
	scripts/cell_count.sh $(LANE)/reports/synth_stat.txt | tee $(LANE)/reports/cell_count.txt

# The flow copies the SDC only at synthesis: a later edit is copied in here, so that the stages
# that read it run again.
lane-floorplan: lane-synth
	cmp -s $(LANE_SDC) $(LANE)/1_2_yosys.sdc || cp $(LANE_SDC) $(LANE)/1_2_yosys.sdc
	$(call orfs,corr_lane) floorplan
	$(MAKE) --no-print-directory lane-abstract

lane-place: lane-floorplan
	$(call orfs,corr_lane) place
	$(MAKE) --no-print-directory lane-abstract
	$(MAKE) --no-print-directory lane-checks

lane-cts: lane-place
	$(call orfs,corr_lane) cts

lane-route: lane-cts
	$(call orfs,corr_lane) route

# Routed-lane ECO: slew repair against the slow-corner extraction of the routed database. Its
# result stands in for the flow's 6_1_fill.odb, so the flow's finish stage writes the final
# database, netlist and GDS from it.
.PHONY: lane-eco
lane-eco: lane-route
	$(MAKE) --no-print-directory $(LANE)/6_1_fill.odb

$(LANE)/6_1_fill.odb: $(LANE)/5_route.odb
	ROUTED_ODB=$< CORNER=slow $(call lane_run,flow/corr_lane/extract.tcl,eco_extract_slow)
	ROUTED_ODB=$< ECO_SPEF=$(LANE)/5_route_slow.spef ECO_ODB=$@ \
	  $(call lane_run,flow/corr_lane/eco.tcl,6_eco)

# Routed lane: database, GDS with the SRAMs merged, netlist, and the parasitics of each corner
LANE_ROUTED := $(LANE)/6_final.odb
LANE_CORNERS := slow typ fast

lane: lane-eco
	$(call orfs,corr_lane) finish
	for corner in $(LANE_CORNERS); do \
	  ROUTED_ODB=$(LANE_ROUTED) CORNER=$$corner \
	    $(call lane_run,flow/corr_lane/extract.tcl,extract_$$corner); \
	done
	for corner in slow fast; do \
	  HOLD_TEST_PINS=1 CORNER=$$corner PLACED_ODB=$(LANE_ROUTED) SDC_FILES=$(CURDIR)/$(LANE_SDC) \
	    REPORT=$(LANE)/reports/route_timing_$$corner.rpt \
	    $(call lane_run,flow/common/report_timing.tcl,route_timing_$$corner); \
	done

# Picture of the routed lane for runs/
.PHONY: lane-route-image
lane-route-image:
	$${PYTHON_EXE:-python3} flow/common/route_picture.py $(LANE)/6_final.gds runs/corr_lane_routed.png

# Placed lane: flow checks in each mode, floorplan and scan targets, slow-corner timing as the flow
# reads it (test pins free) and as sign-off reads it (test pins held)
LANE_PLACED := $(LANE)/3_place.odb
LANE_FLOORPLAN := $(LANE)/2_floorplan.odb

.PHONY: lane-checks
lane-checks:
	for sdc in $(LANE_SDC) $(LANE_SCAN_SDC); do \
	  mode=$$(basename $$sdc .sdc); \
	  PLACED_ODB=$(LANE_PLACED) CHECK_SDC=$(CURDIR)/$$sdc \
	    $(call lane_run,scripts/check_placed.tcl,check_placed_$$mode); \
	done
	PLACED_ODB=$(LANE_PLACED) FLOORPLAN_ODB=$(LANE_FLOORPLAN) TARGETS=$(CURDIR)/flow/corr_lane/targets.tcl \
	  $(call lane_run,scripts/check_floorplan.tcl,check_floorplan)
	PLACED_ODB=$(LANE_PLACED) SDC_FILES=$(CURDIR)/$(LANE_SDC) REPORT=$(LANE)/reports/place_timing.rpt \
	  $(call lane_run,flow/common/report_timing.tcl,place_timing)
	HOLD_TEST_PINS=1 PLACED_ODB=$(LANE_PLACED) SDC_FILES=$(CURDIR)/$(LANE_SDC) \
	  REPORT=$(LANE)/reports/place_timing_func.rpt \
	  $(call lane_run,flow/common/report_timing.tcl,place_timing_func)

# One check script on the placed lane, for scripts/check_cases.sh: CHECK_SCRIPT, CHECK_LOG and
# the script's own variables come from the environment
.PHONY: lane-check-script
lane-check-script:
	PLACED_ODB=$${PLACED_ODB:-$(LANE_PLACED)} FLOORPLAN_ODB=$(LANE_FLOORPLAN) \
	  $(call lane_run,$(CHECK_SCRIPT),$(CHECK_LOG))

# Picture of the placed lane for runs/: flops colored by unit, the flow's buffers in black
LANE_UNITS := u_carrier_nco u_code_gen u_tap_correlator u_replica_disc u_sequencer u_store_port

.PHONY: lane-image
lane-image:
	PLACED_ODB=$(LANE_PLACED) BOXES=$(LANE)/reports/placed_boxes.txt PICTURE_UNITS="$(LANE_UNITS)" \
	  $(call lane_run,flow/common/place_picture.tcl,place_picture)
	$${PYTHON_EXE:-python3} flow/common/save_image.py $(LANE)/reports/placed_boxes.txt runs/corr_lane_placed.png

# Lane views for the top: abstract LEF and Liberty at each corner, from the stage database written
# last. One corner a session, because with several corners loaded every view gets the slow delays.
lane_stages = $(wildcard $(LANE)/6_final.odb $(LANE)/3_place.odb $(LANE)/2_floorplan.odb)
lane_newest = $(if $(lane_stages),$(firstword $(shell ls -t $(lane_stages))))

.PHONY: lane-abstract lane-views
lane-abstract:
	test -n "$(lane_newest)"
	for corner in slow typ fast; do \
	  LEVEL_ODB=$(lane_newest) CORNER=$$corner VIEWS_DIR=$(LANE)/views \
	    $(call lane_run,flow/corr_lane/write_views.tcl,views_$$corner); \
	done

lane-views: lane
	$(MAKE) --no-print-directory lane-abstract

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE)

# Chip
include flow/kariba_chip/chip.mk

# Simulation checks (scan shift, four-state reset) and the checks of the finished layout
include tests/tests.mk
include tests/latency/latency.mk
include scripts/checks.mk
include scripts/handoff/handoff.mk

# The project's own checks must fail on the bad inputs kept in tests/cases
.PHONY: check-cases
check-cases:
	scripts/check_cases.sh $(LANE)/3_place.odb

# Self-checks of the reference model, and a model whose saturation is wrong, which they must fail
.PHONY: model-test model-test-case
model-test:
	cd model && python3 test_kariba_model.py

model-test-case:
	rm -rf $(BUILD)/model_case && mkdir -p $(BUILD)/model_case
	cp model/*.py $(BUILD)/model_case/
	sed -i 's/high = (1 << (bits - 1)) - 1/high = (1 << bits) - 1/' $(BUILD)/model_case/kariba_model.py
	! cmp -s model/kariba_model.py $(BUILD)/model_case/kariba_model.py
	if (cd $(BUILD)/model_case && python3 test_kariba_model.py) > $(BUILD)/model_case/case.log 2>&1; then \
	  echo "FAIL model_saturation_wrong: the model's self-checks passed"; exit 1; \
	fi
	grep -m 1 "^FAILED (failures=" $(BUILD)/model_case/case.log

# Continuous integration: what .ci/run calls
# Every step runs even after a failure, so that one landing shows all that is broken. The lane is
# placed before the chip is synthesized, because the chip reads the lane's abstract views.
# The chip's early run takes its floorplan database rather than the synthesized netlist, because
# the flow swaps in the scan flops at the floorplan. On the netlist there are no scan pins at all,
# and the exceptions that only the scan pins meet would count as matching nothing.
CI := $(BUILD)/ci
CI_STEPS := ci-lock model-test model-test-case ci-lane-function ci-chip-function reset-sim \
            reset-sim-cases lane-place check-cases ci-lane-early chip-floorplan ci-chip-early
SIGNOFF_RUN := signoff run -j $(NUM_CORES)
# Function at each level: the bench on the RTL, its line and branch coverage, and the mutants
CI_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: ci ci-lock ci-lane-function ci-chip-function ci-lane-early ci-chip-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result after $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock:
	signoff lock

ci-lane-function:
	$(SIGNOFF_RUN) signoff/corr_lane.toml --only $(CI_FUNCTION) --out $(CI)/lane_function

ci-chip-function:
	$(SIGNOFF_RUN) signoff/kariba_chip.toml --only $(CI_FUNCTION) --out $(CI)/chip_function

ci-lane-early:
	$(SIGNOFF_RUN) signoff/corr_lane.toml --early $(LANE)/3_place.odb --out $(CI)/lane_early

ci-chip-early:
	$(SIGNOFF_RUN) signoff/kariba_chip.toml --early $(BUILD)/kariba_chip/2_floorplan.odb --out $(CI)/chip_early

# Sign-off: every level from a clean build to GDS, then the command at each level, the project's
# own checks and the hand-off views (scripts/handoff/handoff.mk).
.PHONY: signoff
# The project's own checks follow the command at each level, and every one runs even after a
# failure, so that one run lists all that is open.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run (a release run).
SIGNOFF_FLAGS :=
SIGNOFF_CHECKS := lane-checks chip-bonding scan-sim reset-sim reset-sim-netlist latency-sim \
                  layout-checks check-layout-cases
# The checks of the RTL alone run beside the flow, one after the other, each into its own log,
# and the lane's sign-off runs beside the chip's flow; both are read back before the chip's
# sign-off.
SIGNOFF_RTL_CHECKS := bench-cases lms-unit mutant-proofs
signoff:
	rm -rf $(LANE) $(BUILD)/kariba_chip $(BUILD)/signoff_rtl
	mkdir -p $(BUILD)/signoff_rtl
	status=0; \
	( for check in $(SIGNOFF_RTL_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff_rtl/$$check.log 2>&1; \
	    then echo 0; else echo 1; fi > $(BUILD)/signoff_rtl/$$check.rc; \
	  done ) & \
	rtl=$$!; \
	$(MAKE) --no-print-directory lane lane-views || { wait $$rtl; exit 1; }; \
	( if signoff run signoff/corr_lane.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_lane \
	    > $(BUILD)/signoff_rtl/signoff_lane.log 2>&1; \
	  then echo 0; else echo 1; fi > $(BUILD)/signoff_rtl/signoff_lane.rc ) & \
	lane=$$!; \
	$(MAKE) --no-print-directory chip || status=1; \
	wait $$lane $$rtl || true; \
	for check in signoff_lane $(SIGNOFF_RTL_CHECKS); do \
	  echo "signoff: $$check (log $(BUILD)/signoff_rtl/$$check.log)"; \
	  tail -n 40 $(BUILD)/signoff_rtl/$$check.log; \
	  [ "$$(cat $(BUILD)/signoff_rtl/$$check.rc 2>/dev/null)" = 0 ] || \
	    { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	signoff run signoff/kariba_chip.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_chip || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	$(MAKE) --no-print-directory handoff || { status=1; echo "signoff: handoff FAILED"; }; \
	exit $$status

# Release bars at each level, on what make signoff built; each level has its own folder, since a
# run empties its folder first. Nothing may be open for a pass: what is open is listed.
.PHONY: release-check
# The two runs go side by side, each with seven cores, and each prints its log when it ends.
RELEASE_CHECK_CORES ?= 7
release-check:
	status=0; pids=; \
	for run in corr_lane:release_lane kariba_chip:release_chip; do \
	  ( signoff run signoff/$${run%%:*}.toml --release -j $(RELEASE_CHECK_CORES) --out $(BUILD)/$${run#*:} \
	      > $(BUILD)/$${run#*:}.log 2>&1; echo $$? > $(BUILD)/$${run#*:}.rc ) & \
	  pids="$$pids $$!"; \
	done; \
	wait $$pids; \
	for run in release_lane release_chip; do \
	  cat $(BUILD)/$$run.log; \
	  [ "$$(cat $(BUILD)/$$run.rc 2>/dev/null)" = 0 ] || { status=1; echo "release-check: $$run FAILED"; }; \
	done; \
	exit $$status
