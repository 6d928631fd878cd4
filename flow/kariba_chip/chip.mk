# Chip level, included by the Makefile

CHIP := $(BUILD)/kariba_chip
CHIP_SDC := constraints/kariba_chip.sdc
CHIP_SCAN_SDC := constraints/kariba_chip_scan.sdc
CHIP_RTL_HASH := $(CHIP)/rtl.sha1

.PHONY: chip-synth chip-floorplan chip-place chip-checks chip-bonding chip-image chip-early chip \
  check-bonding-cases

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

chip:
	$(call orfs,kariba_chip) finish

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

chip-bonding:
	ODB=$(CHIP)/3_place.odb TABLE=doc/bonding.rst \
	  $(OPENROAD) scripts/bonding/check_bonding.tcl 2>&1 | tee $(CHIP)/reports/bonding.log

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
