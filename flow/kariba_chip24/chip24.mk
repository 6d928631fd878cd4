# Derivative kariba_chip24, included by kariba_chip24.mk

CHIP24 := $(BUILD)/kariba_chip24
CHIP24_MAKE := $(MAKE) --no-print-directory -f $(CURDIR)/kariba_chip24.mk
CHIP24_SDC := constraints/kariba_chip24.sdc
CHIP24_SCAN_SDC := constraints/kariba_chip24_scan.sdc
CHIP24_TOML := signoff/kariba_chip24.toml

.PHONY: chip24-help chip24-src chip24-vectors chip24-synth chip24-floorplan chip24-place
chip24-help:
	@echo "chip24-src chip24-vectors chip24-bench chip24-synth chip24-floorplan chip24-place"

# Sources
# The released RTL, testbench, model and unit benches, with the patches in eco/ and then
# derivative/kariba_chip24.patch, in a copy. Every patch must apply without fuzz. An unchanged RTL
# keeps its files, so that synthesis does not start again.
CHIP24_SRC := $(CHIP24)/src
CHIP24_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch)) $(CURDIR)/derivative/kariba_chip24.patch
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

$(CHIP24)/6_0_timing.odb: $(CHIP24)/6_0_eco.odb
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
