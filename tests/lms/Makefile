# lms_engine unit checks: make -C tests/lms [LANES=n] [OUT=dir] [sim wrong unprojected model synth sta]
ROOT := $(abspath ../..)
LANES ?= 3
OUT ?= $(ROOT)/build/lms_rtl
BUILD := $(OUT)/lanes_$(LANES)
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(ROOT)/rtl/top/lms_engine.sv $(ROOT)/rtl/top/lms_datapath.sv $(ROOT)/rtl/common/clock_gate.sv
SEED ?= 1

.PHONY: all sim wrong unprojected model synth sta clean

all: sim wrong unprojected model

$(BUILD):
	mkdir -p $@

$(BUILD)/cases.hex: lms_golden.py | $(BUILD)
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --output $@

$(BUILD)/cases_wrong.hex: lms_golden.py | $(BUILD)
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --corrupt --output $@

# Icarus with the PDK cell models. Verilator 5.046 is not used here because it clocks the
# dump stamp registers behind the sg13g2_slgcp_1 model after cycle_count has moved on.
$(BUILD)/lms_engine_tb.vvp: lms_engine_tb.sv $(RTL) | $(BUILD)
	iverilog -g2012 -P lms_engine_tb.LANES=$(LANES) -o $@ -s lms_engine_tb lms_engine_tb.sv $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2>&1 \
	  | { grep -v "sorry: ifnone with an edge-sensitive path" || true; }
	test -s $@

sim: $(BUILD)/lms_engine_tb.vvp $(BUILD)/cases.hex
	vvp -n $< +cases=$(BUILD)/cases.hex > $(BUILD)/sim.log 2>&1; status=$$?; tail -n 3 $(BUILD)/sim.log; \
	  test $$status -eq 0 && grep -q "^TEST PASSED" $(BUILD)/sim.log

# One expected weight bit is flipped, so this run must fail
wrong: $(BUILD)/lms_engine_tb.vvp $(BUILD)/cases_wrong.hex
	vvp -n $< +cases=$(BUILD)/cases_wrong.hex > $(BUILD)/wrong.log 2>&1; status=$$?; grep -m 3 ERROR $(BUILD)/wrong.log; \
	  test $$status -ne 0 && grep -q "^TEST FAILED" $(BUILD)/wrong.log

# The datapath with its second pass fed the unprojected regressor must fail the good cases
UNPROJECTED := $(BUILD)/unprojected
$(UNPROJECTED)/lms_engine_tb.vvp: lms_engine_tb.sv lms_projection_removed.sed $(RTL) | $(BUILD)
	mkdir -p $(UNPROJECTED)
	sed -f lms_projection_removed.sed $(ROOT)/rtl/top/lms_datapath.sv > $(UNPROJECTED)/lms_datapath.sv
	if cmp -s $(ROOT)/rtl/top/lms_datapath.sv $(UNPROJECTED)/lms_datapath.sv; then \
	  echo "lms_projection_removed.sed no longer changes lms_datapath.sv"; exit 1; \
	fi
	iverilog -g2012 -P lms_engine_tb.LANES=$(LANES) -o $@ -s lms_engine_tb lms_engine_tb.sv \
	  $(filter-out %/lms_datapath.sv,$(RTL)) $(UNPROJECTED)/lms_datapath.sv $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2>&1 \
	  | { grep -v "sorry: ifnone with an edge-sensitive path" || true; }
	test -s $@

unprojected: $(UNPROJECTED)/lms_engine_tb.vvp $(BUILD)/cases.hex
	vvp -n $< +cases=$(BUILD)/cases.hex > $(UNPROJECTED)/sim.log 2>&1; status=$$?; grep -m 3 ERROR $(UNPROJECTED)/sim.log; \
	  test $$status -ne 0 && grep -q "^TEST FAILED" $(UNPROJECTED)/sim.log

model: | $(BUILD)
	test -f $(ROOT)/model/kariba_model.py
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --output $(BUILD)/cases_model.hex --model $(ROOT)/model/kariba_model.py

synth: | $(BUILD)
	mkdir -p $(BUILD)/synth
	cd $(ROOT) && LMS_LANES=$(LANES) LMS_SYNTH_DIR=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c tests/lms/lms_synth.tcl
	grep -E "cells$$|Chip area" $(BUILD)/synth/stat.txt

sta: synth
	cd $(ROOT) && LMS_SYNTH_DIR=$(BUILD)/synth sta -no_init -exit tests/lms/lms_sta.tcl > $(BUILD)/synth/sta.log 2>&1
	grep -E "^worst slack|^tns" $(BUILD)/synth/sta.log
	grep -q "^worst slack max" $(BUILD)/synth/sta.log && ! grep -q VIOLATED $(BUILD)/synth/sta.log

clean:
	rm -rf $(BUILD)
