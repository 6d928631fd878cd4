# Chip level, included by the Makefile

CHIP := $(BUILD)/kariba_chip
CHIP_SDC := constraints/kariba_chip.sdc
CHIP_SCAN_SDC := constraints/kariba_chip_scan.sdc
CHIP_RTL_HASH := $(CHIP)/rtl.sha1

.PHONY: chip-synth chip-floorplan chip-place chip-checks chip-bonding chip-image chip-early chip \
  check-bonding-cases chip-cts chip-grt chip-route chip-eco chip-final chip-clean-cts chip-extract chip-report \
  chip-routed-report chip-gds chip-signoff chip-route-image

# Synthesis
# The flow's own dependencies miss an RTL edit that keeps a file's time, so the RTL's content is
# hashed and synthesis runs again when it changes.
chip-synth:
	mkdir -p $(CHIP)
	new=$$(cat rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | sha1sum | cut -d' ' -f1); \
	if [ "$$new" != "$$(cat $(CHIP_RTL_HASH) 2>/dev/null)" ]; then \
	  rm -f $(CHIP)/1_*; \
	fi; \
	$(call orfs,kariba_chip) synth; \
	echo $$new > $(CHIP_RTL_HASH)
	scripts/cell_count.sh $(CHIP)/reports/synth_stat.txt | tee $(CHIP)/reports/cell_count.txt

chip-floorplan: chip-synth
	$(call orfs,kariba_chip) floorplan

chip-place: chip-floorplan
	$(call orfs,kariba_chip) place
	$(MAKE) --no-print-directory chip-image
	$(MAKE) --no-print-directory chip-checks

# Clock tree, routing and finishing
# Note that the flow's synthesis step depends on the lane's LEF, so new lane views start the chip
# over from synthesis.
chip-cts: chip-place
	$(call orfs,kariba_chip) cts
	$(MAKE) --no-print-directory $(CHIP)/4_2_scan_repair.odb

# The scan-mode repair takes the tree's database and hands its own to global routing.
$(CHIP)/4_2_scan_repair.odb: $(CHIP)/4_1_cts.odb
	$(call orfs,kariba_chip) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/scan_repair.tcl \
	  RUN_LOG_NAME_STEM=4_2_scan_repair
	cp $@ $(CHIP)/4_cts.odb

chip-grt: chip-cts
	$(call orfs,kariba_chip) grt

chip-route: chip-grt
	$(call orfs,kariba_chip) route

# Routed-chip ECO in eight sessions (flow/kariba_chip/eco.tcl), each against the extraction of
# the database before it: decoupling cells in the empty rows, then clock fanout, slew and
# capacitance with the functional constraints, then the port-register groups' chains against the
# lanes, twice, then functional setup and hold, then scan-shift hold with the scan constraints
# alone, twice, and last the far branches of long nets that come near the slew limit. Its result
# stands in for the flow's 6_1_fill.odb, so the flow's finish stage writes the final database,
# netlist and GDS from it.
.PHONY: chip-eco
chip-eco: chip-route
	$(MAKE) --no-print-directory $(CHIP)/6_1_fill.odb

# $(1) database, $(2) ECO_MODE, $(3) result
chip_eco_session = \
	for corner in slow fast; do \
	  ROUTED_ODB=$(1) CORNER=$$corner $(call orfs,kariba_chip) run \
	    RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl RUN_LOG_NAME_STEM=eco_$(2)_extract_$$corner; \
	done; \
	ECO_MODE=$(2) ROUTED_ODB=$(1) ECO_SPEF=$(basename $(1))_slow.spef \
	  ECO_SPEF_FAST=$(basename $(1))_fast.spef ECO_ODB=$(3) $(call orfs,kariba_chip) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(2)

$(CHIP)/6_0_decap.odb: $(CHIP)/5_route.odb
	$(call chip_eco_session,$<,decap,$@)

$(CHIP)/6_0_eco.odb: $(CHIP)/6_0_decap.odb
	$(call chip_eco_session,$<,func,$@)

# Port-register groups trimmed to the lanes on the routed parasitics (port_trim.tcl), from the
# flat port-register skew of the database before at each corner. The flat check's exit status is
# not read here, since the skew that it fails on is what the session mends; a func log without
# its PORT_SKEW line stops the stage. The second session measures the first one's result on its
# routed wires and trims again, since what a trim moves on the routed wires can differ from the
# stage delays that the first session counts with.
# $(1) database, $(2) ECO_MODE, $(3) result, $(4) folder of the flat timing
chip_ports_session = \
	for corner in slow fast; do \
	  ROUTED_ODB=$(1) CORNER=$$corner $(call orfs,kariba_chip) run \
	    RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl RUN_LOG_NAME_STEM=eco_$(2)_extract_$$corner; \
	done; \
	rm -rf $(4); \
	$(MAKE) --no-print-directory flat-timing CHECK_CHIP_ODB=$(1) CHECKS=$(4) || true; \
	for corner in slow fast; do \
	  grep "^PORT_SKEW" $(4)/flat_timing_func_$$corner.log || exit 1; \
	done; \
	ECO_MODE=$(2) ROUTED_ODB=$(1) ECO_SPEF=$(basename $(1))_slow.spef \
	  ECO_SPEF_FAST=$(basename $(1))_fast.spef \
	  PORT_SKEW_SLOW=$(4)/port_skew_slow.rpt PORT_SKEW_FAST=$(4)/port_skew_fast.rpt \
	  ECO_ODB=$(3) $(call orfs,kariba_chip) run \
	  RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/eco.tcl RUN_LOG_NAME_STEM=6_eco_$(2)

$(CHIP)/6_0_ports.odb: $(CHIP)/6_0_eco.odb
	$(call chip_ports_session,$<,ports,$@,$(CHIP)/ports)

$(CHIP)/6_0_ports_again.odb: $(CHIP)/6_0_ports.odb
	$(call chip_ports_session,$<,ports_again,$@,$(CHIP)/ports_again)

$(CHIP)/6_0_timing.odb: $(CHIP)/6_0_ports_again.odb
	$(call chip_eco_session,$<,timing,$@)

$(CHIP)/6_0_scan.odb: $(CHIP)/6_0_timing.odb
	$(call chip_eco_session,$<,scan,$@)

# Scan-shift hold once more, on the routed wires of the first pass: a scan input's path met the
# first pass's margin of 0.05 ns on its estimate and missed by 0.047 ns once routed.
$(CHIP)/6_0_scan_again.odb: $(CHIP)/6_0_scan.odb
	$(call chip_eco_session,$<,scan_again,$@)

# Far branches near the slew limit, each with a buffer half-way along its route
# (slew_branches.tcl)
$(CHIP)/6_1_fill.odb: $(CHIP)/6_0_scan_again.odb
	$(call chip_eco_session,$<,slew,$@)

chip-final: chip-eco
	$(call orfs,kariba_chip) finish

chip-clean-cts:
	rm -f $(CHIP)/4_* $(CHIP)/5_* $(CHIP)/6_*

# Parasitics at each corner, then timing of the routed chip in both modes at slow and fast
CHIP_ROUTED := $(CHIP)/6_final.odb
CHIP_CORNERS := slow typ fast
chip-extract:
	for corner in $(CHIP_CORNERS); do \
	  ROUTED_ODB=$(CHIP_ROUTED) CORNER=$$corner \
	    $(call orfs,kariba_chip) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/extract.tcl \
	    RUN_LOG_NAME_STEM=extract_$$corner; \
	done

chip-report:
	for corner in slow fast; do \
	  for mode in func scan_shift; do \
	    sdc=$(CHIP_SDC); [ $$mode = func ] || sdc=$(CHIP_SCAN_SDC); \
	    STAGE=$(STAGE) SDC=$(CURDIR)/$$sdc MODE=$$mode CORNER=$$corner \
	      REPORT=$(CHIP)/reports/$(STAGE)_$${mode}_$$corner.rpt \
	      $(call orfs,kariba_chip) run RUN_SCRIPT=$(CURDIR)/flow/kariba_chip/report_stage.tcl \
	      RUN_LOG_NAME_STEM=report_$(STAGE)_$${mode}_$$corner; \
	    grep -h "^setup WNS" $(CHIP)/reports/$(STAGE)_$${mode}_$$corner.rpt; \
	  done; \
	done

chip-routed-report: chip-extract
	$(MAKE) --no-print-directory chip-report STAGE=6_final

# Seal ring and fill go into the final GDS alone, in its top cell. The seal ring takes the outer
# 70 um of the die (die side from config.mk).
CHIP_SIGNOFF_GDS := $(CHIP)/6_final_filled.gds
CHIP_DIE_SIDE := 2645.76
# The core as config.mk gives it, for the fill of the front-end layers
CORE_AREA_UM := 355.2 355.32 2290.56 2290.68
space := $(subst ,, )
comma := ,
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
chip_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) QT_QPA_PLATFORM=offscreen klayout -n sg13g2 -zz

chip-gds:
	$(chip_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd input=$(CHIP)/6_final.gds -rd output=$(CHIP)/6_final_sealed.gds \
	  -rd width=$(CHIP_DIE_SIDE) -rd height=$(CHIP_DIE_SIDE) 2>&1 | tee $(CHIP)/logs/6_sealring.log
	$(chip_klayout) -r flow/kariba_chip/fill.py -rd output=$(CHIP)/6_final_filling.gds \
	  -rd threads=$(NUM_CORES) -rd core=$(subst $(space),$(comma),$(CORE_AREA_UM)) \
	  $(CHIP)/6_final_sealed.gds 2>&1 | tee $(CHIP)/logs/6_fill.log
	mv $(CHIP)/6_final_filling.gds $(CHIP_SIGNOFF_GDS)

# The finishing steps work on the routed database as it stands, so that a later lane view does
# not start the chip over from synthesis.
chip: chip-final
	$(MAKE) --no-print-directory chip-gds chip-routed-report

chip-signoff:
	signoff run signoff/kariba_chip.toml --out $(BUILD)/signoff_chip -j 4

chip-route-image:
	$${PYTHON_EXE:-python3} flow/common/route_picture.py $(CHIP_SIGNOFF_GDS) runs/kariba_chip_routed.png

# Placed chip: slow-corner timing in both modes, output pads, unit places and bonding
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SLOW_LIBS = $(CHIP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHIP_SRAM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(BUILD)/corr_lane/views/corr_lane_slow.lib
chip-checks:
	status=0; \
	for mode in func scan_shift; do \
	  sdc=$(CHIP_SDC); [ $$mode = func ] || sdc=$(CHIP_SCAN_SDC); \
	  ODB=$(CHIP)/3_place.odb SDC=$$sdc MODE=$$mode REPORT=$(CHIP)/reports/place_$$mode.rpt \
	    LIBS="$(CHIP_SLOW_LIBS)" PLATFORM_DIR=$(CHIP_PLATFORM) \
	    $(OPENROAD) flow/kariba_chip/report_place.tcl > $(CHIP)/logs/place_$$mode.log 2>&1 || status=1; \
	  grep -h "^setup WNS\|FAIL" $(CHIP)/logs/place_$$mode.log || true; \
	done; \
	$(MAKE) --no-print-directory chip-bonding || status=1; \
	exit $$status

BONDING_ODB ?= $(CHIP)/3_place.odb
BONDING_LOG ?= $(CHIP)/reports/bonding.log
chip-bonding:
	ODB=$(BONDING_ODB) TABLE=doc/bonding.rst \
	  $(OPENROAD) scripts/bonding/check_bonding.tcl 2>&1 | tee $(BONDING_LOG)

# The bonding check must fail on each bad table kept in tests/cases
check-bonding-cases:
	for table in tests/cases/bonding_*.rst; do \
	  if ODB=$(CHIP)/3_place.odb TABLE=$$table $(OPENROAD) scripts/bonding/check_bonding.tcl \
	      > $(CHIP)/reports/$$(basename $$table .rst).log 2>&1; then \
	    echo "check_bonding passed the bad table $$table"; exit 1; \
	  fi; \
	  grep -H "BONDING FAIL" $(CHIP)/reports/$$(basename $$table .rst).log; \
	done

# Picture for the run record
CHIP_LEFS = $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef \
  $(CHIP_SRAM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(BUILD)/corr_lane/views/corr_lane.lef

chip-image:
	echo 'read_db $(CHIP)/3_place.odb; write_def $(CHIP)/reports/3_place.def' > $(CHIP)/objects/write_def.tcl
	$(OPENROAD) $(CHIP)/objects/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/kariba_chip/picture.py \
	  -rd def_file=$(CHIP)/reports/3_place.def -rd lefs="$(CHIP_LEFS)" \
	  -rd png=$(CHIP)/reports/placed.png

chip-early:
	signoff run signoff/kariba_chip.toml --early $(CHIP)/3_place.odb --out $(BUILD)/signoff_early/kariba_chip_placed
