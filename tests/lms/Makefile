# lms_engine unit checks: make -C tests/lms [LANES=n] [OUT=dir] [sim wrong ungated silent model synth sta]
ROOT := $(abspath ../..)
LANES ?= 3
OUT ?= $(ROOT)/build/lms_rtl
BUILD := $(OUT)/lanes_$(LANES)
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(ROOT)/rtl/top/lms_engine.sv $(ROOT)/rtl/top/lms_datapath.sv $(ROOT)/rtl/common/clock_gate.sv
MODEL := $(ROOT)/model/kariba_model.py
SEED ?= 1

.PHONY: all sim wrong ungated silent model synth sta clean

all: sim wrong ungated silent model

$(BUILD):
	mkdir -p $@

# The expected weights, the table and the gate come from the reference model.
$(BUILD)/cases.hex: lms_golden.py $(MODEL) | $(BUILD)
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --model $(MODEL) --output $@

$(BUILD)/cases_wrong.hex: lms_golden.py $(MODEL) | $(BUILD)
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --model $(MODEL) --corrupt --output $@

# Icarus with the PDK cell models. Verilator 5.046 is not used here because it clocks the
# dump stamp registers behind the sg13g2_slgcp_1 model after cycle_count has moved on.
compile = iverilog -g2012 -P lms_engine_tb.LANES=$(LANES) -o $(1) -s lms_engine_tb lms_engine_tb.sv $(2) \
  $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2>&1 | { grep -v "sorry: ifnone with an edge-sensitive path" || true; }

$(BUILD)/lms_engine_tb.vvp: lms_engine_tb.sv $(RTL) | $(BUILD)
	$(call compile,$@,$(RTL))
	test -s $@

sim: $(BUILD)/lms_engine_tb.vvp $(BUILD)/cases.hex
	vvp -n $< +cases=$(BUILD)/cases.hex > $(BUILD)/sim.log 2>&1; status=$$?; tail -n 3 $(BUILD)/sim.log; \
	  test $$status -eq 0 && grep -q "^TEST PASSED" $(BUILD)/sim.log

# One expected weight bit is flipped, so this run must fail
wrong: $(BUILD)/lms_engine_tb.vvp $(BUILD)/cases_wrong.hex
	vvp -n $< +cases=$(BUILD)/cases_wrong.hex > $(BUILD)/wrong.log 2>&1; status=$$?; grep -m 3 ERROR $(BUILD)/wrong.log; \
	  test $$status -ne 0 && grep -q "^TEST FAILED" $(BUILD)/wrong.log

# An engine edited by a sed file must fail the good cases: $(1) name, $(2) sed file, $(3) RTL file
define edited_engine
$(BUILD)/$(1)/lms_engine_tb.vvp: lms_engine_tb.sv $(2) $(RTL) | $(BUILD)
	mkdir -p $(BUILD)/$(1)
	sed -f $(2) $(ROOT)/rtl/top/$(3) > $(BUILD)/$(1)/$(3)
	if cmp -s $(ROOT)/rtl/top/$(3) $(BUILD)/$(1)/$(3); then echo "$(2) no longer changes $(3)"; exit 1; fi
	$$(call compile,$$@,$(filter-out %/$(3),$(RTL)) $(BUILD)/$(1)/$(3))
	test -s $$@

$(1): $(BUILD)/$(1)/lms_engine_tb.vvp $(BUILD)/cases.hex
	vvp -n $$< +cases=$(BUILD)/cases.hex > $(BUILD)/$(1)/sim.log 2>&1; status=$$$$?; grep -m 3 ERROR $(BUILD)/$(1)/sim.log; \
	  test $$$$status -ne 0 && grep -q "^TEST FAILED" $(BUILD)/$(1)/sim.log
endef

# The estimate kept while tap_i[0] holds more than the gate's share of the amplitude term
$(eval $(call edited_engine,ungated,lms_gate_removed.sed,lms_datapath.sv))

# An engine that never writes WEIGHT word 21
$(eval $(call edited_engine,silent,lms_no_write.sed,lms_engine.sv))

model: | $(BUILD)
	test -f $(MODEL)
	python3 lms_golden.py --seed $(SEED) --lanes $(LANES) --model $(MODEL) --compare --output $(BUILD)/cases_model.hex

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
