# Functional ECO of release 1.1 on the released routed chip, included by the Makefile

ECO := $(BUILD)/kariba_chip_eco
ECO_PATCHES ?= $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_FLOW := $(CURDIR)/flow/kariba_chip_eco
ECO_BASE := $(CHIP)/6_1_fill.odb
ECO_START := $(CHIP)/6_final.odb
ECO_CHANGES := $(ECO)/reports/eco_changes.txt
ECO_TOML := signoff/kariba_chip_eco.toml

.PHONY: eco eco-src eco-vectors eco-unit eco-bench eco-bench-case eco-bench-write-done eco-synth \
  eco-edit eco-route eco-final eco-gds eco-extract eco-report eco-changes eco-check-changes \
  eco-except eco-scan-sim eco-signoff clean-eco

# Patched sources
# The patches in eco/ change a copy of rtl/, tb/, model/ and tests/lms/, so that the checkout still
# rebuilds the released database. Every patch must apply without fuzz. A failed hunk stops the
# build, and the copy is removed so that no half-patched source is synthesized or simulated.
# The copy leaves out tb/vectors, which eco-vectors writes from the patched generator. An
# unchanged patched RTL keeps its files and the synthesis results, so that a bench or model
# change does not start synthesis again.
ECO_SRC := $(ECO)/src
eco-src:
	rm -rf $(ECO)/src.partial
	mkdir -p $(ECO)/src.partial/tests
	cp -r rtl tb model $(ECO)/src.partial
	cp -r tests/lms $(ECO)/src.partial/tests/lms
	rm -rf $(ECO)/src.partial/tb/vectors
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO)/src.partial < $$patch \
	    || { rm -rf $(ECO)/src.partial; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	if [ -d $(ECO_SRC) ] && diff -r -q -x vectors -x __pycache__ $(ECO_SRC) $(ECO)/src.partial > /dev/null; then \
	  rm -rf $(ECO)/src.partial; \
	else \
	  if [ -d $(ECO_SRC)/rtl ] && diff -r -q $(ECO_SRC)/rtl $(ECO)/src.partial/rtl > /dev/null; then \
	    rm -rf $(ECO)/src.partial/rtl; mv $(ECO_SRC)/rtl $(ECO)/src.partial/rtl; \
	  else \
	    rm -rf $(ECO)/1_*; \
	  fi; \
	  rm -rf $(ECO_SRC); mv $(ECO)/src.partial $(ECO_SRC); \
	fi

# Vectors of the patched testbench, from the patched generator and reference model
ECO_VECTORS := $(ECO_SRC)/tb/vectors/generated
eco-vectors: eco-src
	$(MAKE) --no-print-directory $(ECO_VECTORS)

$(ECO_VECTORS): $(ECO_SRC)/model/gen_vectors.py $(ECO_SRC)/model/kariba_model.py $(ECO_SRC)/model/lms_slope.py
	rm -rf $(ECO_SRC)/tb/vectors
	cd $(ECO_SRC) && $${PYTHON_EXE:-python3} model/gen_vectors.py
	touch $@

# lms_engine unit testbench of the patched copy at each lane count. Its corrupted cases, the
# engine without the gate and the engine that never writes must fail.
eco-unit: eco-src
	for lanes in 3 4 5; do \
	  $(MAKE) -C $(ECO_SRC)/tests/lms LANES=$$lanes OUT=$(ECO)/lms_rtl sim wrong ungated silent model || exit 1; \
	done

# Patched system testbench: the runs of the ECO's design file, lms_slope among them, on one build.
# ECO_BENCH_JOBS sets the build's threads and the runs that go side by side.
ECO_DESIGN := designs/kariba_chip_eco.json
ECO_BENCH_JOBS ?= 2
ECO_BENCH_RUNS = $(shell $${PYTHON_EXE:-python3} -c "import json, shlex; \
  print(' '.join(word[6:] for entry in json.load(open('$(ECO_DESIGN)'))['bench']['plusargs'] \
  for word in shlex.split(entry) if word.startswith('+test=')))")

eco-bench: eco-vectors
	test -n "$(ECO_BENCH_RUNS)"
	cd $(ECO_SRC) && JOBS=$(ECO_BENCH_JOBS) OUT=$(ECO)/bench tb/run.sh $(ECO_BENCH_RUNS)

# The patched testbench must fail on an engine that never writes WEIGHT word 21
eco-bench-case: eco-vectors
	if cd $(ECO_SRC) && CASE=tests/lms/lms_no_write.sed JOBS=$(ECO_BENCH_JOBS) OUT=$(ECO)/bench_case \
	    tb/run.sh lms_limits lms_slope > $(ECO)/bench_case.log 2>&1; then \
	  echo "FAIL lms_no_write: the lms_limits and lms_slope runs passed"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL .*weights of channel" $(ECO)/bench_case/lms_limits.log
	grep -m 1 "BENCH FAIL .*weights of channel" $(ECO)/bench_case/lms_slope.log

# It must also fail when lane 2's weight write ends before the lane accepts it
eco-bench-write-done: eco-vectors
	if cd $(ECO_SRC) && CASE=tests/lms/lms_write_done_early.sed JOBS=$(ECO_BENCH_JOBS) \
	    OUT=$(ECO)/bench_write_done tb/run.sh lms_limits > $(ECO)/bench_write_done.log 2>&1; then \
	  echo "FAIL lms_write_done_early: the lms_limits run passed"; exit 1; \
	fi
	grep -m 1 "BENCH FAIL .*lane 2: LMS_CYCLES" $(ECO)/bench_write_done/lms_limits.log

# Synthesis of the patched top, with the chip's settings, so that registers keep their names
eco-synth: eco-src
	$(call orfs,kariba_chip_eco) synth
	scripts/cell_count.sh $(ECO)/reports/synth_stat.txt | tee $(ECO)/reports/cell_count.txt

# Netlist of the patched top for the edit, as JSON
ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# The lane's Liberty gives its pins their directions: without it, every lane output read as
# undriven.
ECO_NETLIST_LIBS := $(ECO_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHIP_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(LANE)/views/corr_lane_slow.lib
eco_json = yosys -q -p "$(foreach lib,$(ECO_NETLIST_LIBS),read_liberty -lib $(lib);) \
  read_verilog $(1); hierarchy -top kariba_chip; write_json $(2)"

# Functional edit of the released routed database
eco-edit: eco-synth
	$(MAKE) --no-print-directory $(ECO)/6_0_edit.odb

$(ECO)/6_0_edit_routed.odb: $(ECO)/1_2_yosys.v $(ECO_BASE) $(ECO_FLOW)/cones.py $(ECO_FLOW)/functional_edit.tcl
	mkdir -p $(ECO)/objects $(ECO)/reports
	$(call eco_json,$(ECO)/1_2_yosys.v,$(ECO)/objects/eco_netlist.json)
	$(call eco_json,$(CHIP)/1_2_yosys.v,$(ECO)/objects/released_netlist.json)
	$${PYTHON_EXE:-python3} $(ECO_FLOW)/cones.py $(ECO)/objects/eco_netlist.json \
	  $(ECO)/objects/released_netlist.json $(ECO)/objects/eco_cones.tcl \
	  | tee $(ECO)/reports/eco_cones.txt
	ECO_BASE=$(ECO_BASE) ECO_CONES=$(ECO)/objects/eco_cones.tcl ECO_ODB=$@ \
	  $(call orfs,kariba_chip_eco) run RUN_SCRIPT=$(ECO_FLOW)/functional_edit.tcl \
	  RUN_LOG_NAME_STEM=6_0_edit

$(ECO)/6_0_edit.odb: $(ECO)/6_0_edit_routed.odb $(ECO_FLOW)/antennas_fill.tcl
	ROUTED_ODB=$< ECO_ODB=$@ $(call orfs,kariba_chip_eco) run RUN_SCRIPT=$(ECO_FLOW)/antennas_fill.tcl \
	  RUN_LOG_NAME_STEM=6_0_edit_antennas

# Repair in the release's own sessions (flow/kariba_chip/eco.tcl), each against the extraction
# of the database before it. The decoupling session is not repeated, because the edit puts the
# decoupling cells back itself.
# $(1) database, $(2) ECO_MODE, $(3) result
eco_session = \
	for corner in slow fast; do \
	  ROUTED_ODB=$(1) CORNER=$$corner $(call orfs,kariba_chip_eco) run \
	    RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl RUN_LOG_NAME_STEM=eco_$(2)_extract_$$corner; \
	done; \
	ECO_MODE=$(2) ECO_LOG=$(ECO)/logs/6_eco_$(2).log ROUTED_ODB=$(1) ECO_SPEF=$(basename $(1))_slow.spef \
	  ECO_SPEF_FAST=$(basename $(1))_fast.spef ECO_ODB=$(3) $(call orfs,kariba_chip_eco) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(2)

$(ECO)/6_0_eco.odb: $(ECO)/6_0_edit.odb
	$(call eco_session,$<,func,$@)

# The edit leaves hundreds of nets over their slew, capacitance or fanout limits, and the first
# pass's buffers and antenna diodes, once routed, left 429 at the slow corner on the release 1.1
# edit, so the electrical repair runs a second time on the first pass's wires.
$(ECO)/6_0_eco_again.odb: $(ECO)/6_0_eco.odb
	$(call eco_session,$<,func_again,$@)

$(ECO)/6_0_timing.odb: $(ECO)/6_0_eco_again.odb
	$(call eco_session,$<,timing,$@)

# The edit's new logic missed setup by 2.07 ns, and the first timing pass left -0.16 ns by sizing
# alone, so a second pass on its wires buffers as well.
$(ECO)/6_0_timing_again.odb: $(ECO)/6_0_timing.odb
	$(call eco_session,$<,timing_again,$@)

$(ECO)/6_0_scan.odb: $(ECO)/6_0_timing_again.odb
	$(call eco_session,$<,scan,$@)

$(ECO)/6_1_fill.odb: $(ECO)/6_0_scan.odb
	$(call eco_session,$<,scan_again,$@)

eco-route: eco-edit
	$(MAKE) --no-print-directory $(ECO)/6_1_fill.odb

# Finishing
# The ECO folder holds no earlier stage, so the flow's own steps are called directly: its final
# report writes 6_final.odb, .def and .v from 6_1_fill.odb, then the GDS is merged.
eco-final: eco-route
	$(MAKE) --no-print-directory $(ECO)/6_final.odb

$(ECO)/6_final.odb: $(ECO)/6_1_fill.odb
	cp $(CHIP)/6_1_fill.sdc $(ECO)/6_1_fill.sdc
	cp $(CHIP)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(call orfs,kariba_chip_eco) do-6_report do-gds

# Seal ring and fill in the final GDS, as chip-gds does for the release
ECO_SIGNOFF_GDS := $(ECO)/6_final_filled.gds
eco-gds: eco-final
	$(MAKE) --no-print-directory $(ECO_SIGNOFF_GDS)

$(ECO_SIGNOFF_GDS): $(ECO)/6_final.odb
	$(chip_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$(ECO)/6_final.gds -rd output=$(ECO)/6_final_sealed.gds \
	  -rd width=$(CHIP_DIE_SIDE) -rd height=$(CHIP_DIE_SIDE) 2>&1 | tee $(ECO)/logs/6_sealring.log
	$(chip_klayout) -r flow/kariba_chip/fill.py -rd output=$(ECO)/6_final_filling.gds \
	  -rd threads=$(NUM_CORES) -rd core=$(subst $(space),$(comma),$(CORE_AREA_UM)) \
	  $(ECO)/6_final_sealed.gds 2>&1 | tee $(ECO)/logs/6_fill.log
	mv $(ECO)/6_final_filling.gds $(ECO_SIGNOFF_GDS)

# Parasitics at each corner and timing in both modes at slow and fast
eco-extract:
	for corner in $(CHIP_CORNERS); do \
	  ROUTED_ODB=$(ECO)/6_final.odb CORNER=$$corner \
	    $(call orfs,kariba_chip_eco) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl \
	    RUN_LOG_NAME_STEM=extract_$$corner; \
	done

eco-report: eco-extract
	for corner in slow fast; do \
	  for mode in func scan_shift; do \
	    sdc=$(CHIP_SDC); [ $$mode = func ] || sdc=$(CHIP_SCAN_SDC); \
	    STAGE=6_final SDC=$(CURDIR)/$$sdc MODE=$$mode CORNER=$$corner \
	      REPORT=$(ECO)/reports/6_final_$${mode}_$$corner.rpt \
	      $(call orfs,kariba_chip_eco) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/report_stage.tcl \
	      RUN_LOG_NAME_STEM=report_6_final_$${mode}_$$corner; \
	    grep -h "^setup WNS" $(ECO)/reports/6_final_$${mode}_$$corner.rpt; \
	  done; \
	done

# Instances that the ECO removed and added, against the released final database
eco-changes:
	START_ODB=$(ECO_START) FINAL_ODB=$(ECO)/6_final.odb LIST=$(ECO_CHANGES) \
	  $(OPENROAD) $(ECO_FLOW)/changes.tcl

# The sign-off configuration's [frozen] except list must name exactly what the run changed.
# eco-except renews the list from the run, once a new patch is in eco/.
eco-check-changes: eco-changes
	$${PYTHON_EXE:-python3} $(ECO_FLOW)/check_changes.py $(ECO_TOML) $(ECO_CHANGES)

eco-except: eco-changes
	$${PYTHON_EXE:-python3} $(ECO_FLOW)/check_changes.py $(ECO_TOML) $(ECO_CHANGES) --write

# The project's own checks on the ECO's database, each in a folder of its own beside the
# release's. The IR-drop currents of grid-em and the hand-off come from the ECO's sign-off run.
ECO_FINAL := $(ECO)/6_final.odb
ECO_CHECKS := $(BUILD)/checks_eco
ECO_SIGNOFF := $(BUILD)/signoff_chip_eco
ECO_SCAN_SIM := $(BUILD)/scan_sim_eco

.PHONY: eco-layout-checks eco-reset-sim-netlist eco-latency-sim eco-bonding eco-handoff eco-own-checks \
  eco-release

eco-layout-checks:
	$(MAKE) --no-print-directory layout-checks CHECK_CHIP_ODB=$(ECO_FINAL) CHECKS=$(ECO_CHECKS) \
	  CHIP_IR=$(ECO_SIGNOFF)/ir BUS_PLAN_TABLE=$(ECO_CHECKS)/bus_plan_table.rst \
	  BUS_PLAN_PICTURE=$(ECO_CHECKS)/bus_plan.png

# Scan shift through every chain, and the four-state reset on the netlists that it writes
eco-scan-sim:
	CHIP_ODB=$(ECO_FINAL) LANE_ODB=$(LANE)/6_final.odb SCAN_SIM_OUT=$(ECO_SCAN_SIM) tests/scan/run.sh

eco-reset-sim-netlist:
	$(MAKE) --no-print-directory reset-sim-netlist NAME=eco_netlist \
	  RESET_NETLIST="$(ECO_SCAN_SIM)/kariba_chip.v $(ECO_SCAN_SIM)/corr_lane.v"

eco-latency-sim:
	$(MAKE) --no-print-directory latency-sim LATENCY_CHIP_ODB=$(ECO_FINAL) LATENCY_LANE_ODB=$(LANE)/6_final.odb \
	  LATENCY_RUN=eco_netlist

eco-bonding:
	$(MAKE) --no-print-directory chip-bonding BONDING_ODB=$(ECO_FINAL) BONDING_LOG=$(ECO)/reports/bonding.log

ECO_OWN_CHECKS := eco-check-changes eco-layout-checks eco-scan-sim eco-reset-sim-netlist eco-latency-sim \
  eco-bonding

eco-own-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "eco: $$check FAILED"; }; \
	done; \
	exit $$status

# Hand-off views of the changed chip, with the released lane, from the ECO's database and its
# sign-off run. The bus plan's fences come from the released floorplan, which the ECO keeps.
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_eco HANDOFF_CHIP=$(ECO) \
	  HANDOFF_CHIP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_FENCE_ODB=$(CHIP)/2_floorplan.odb \
	  HANDOFF_LATENCY_LOG=$(BUILD)/latency_sim/eco_netlist/run.log

eco: eco-route
	$(MAKE) --no-print-directory eco-gds eco-report eco-changes

eco-signoff: eco-vectors
	signoff run $(ECO_TOML) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# The ECO as make signoff runs it after the chip: the stage to GDS, the command on the ECO's
# configuration, the project's own checks on its database and the hand-off of the changed chip.
# The patched copy's RTL checks run earlier, beside the flow. Every step runs even after a failure.
eco-release:
	@status=0; \
	$(MAKE) --no-print-directory eco || { status=1; echo "eco: the ECO stage FAILED"; }; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-handoff || { status=1; echo "eco: eco-handoff FAILED"; }; \
	exit $$status

# Picture of the ECO's routed chip for runs/
.PHONY: eco-route-image
eco-route-image:
	$${PYTHON_EXE:-python3} flow/common/route_picture.py $(ECO_SIGNOFF_GDS) runs/kariba_chip_eco_routed.png

clean-eco:
	rm -rf $(ECO)

include eco/mutants/mutants.mk
