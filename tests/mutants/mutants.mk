# Equivalence proofs of the mutant survivors, included by tests/tests.mk

MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard tests/mutants/*.sed))))
MUTANT_PROOFS := $(filter-out %.helpers,$(MUTANT_PROOFS))
MUTANT_OUT := $(BUILD)/mutant_proofs

# Every proof runs even after a failure. The cases in tests/cases change an output, so their
# proofs must fail: the tap bank case on the tap sums, the block cycles case in its induction, the
# code memory read enable held low on the read data, a queue head read at the write pointer on the
# bus grant, and a high word gate held open on the high word outside its fills. The two offset
# cases clear bit 1 of the lower limit in place of bit 0, which clamps a balance of 1 - L to -L
# wherever bit 1 of the limit L is set, and so changes WEIGHT word 21. They must fail on offset,
# with the settings of survivor 4 and with the whole-chip cycle model of survivors 14 and 27.
.PHONY: mutant-proofs
MUTANT_CASES := "mutant_bank_gate_narrow:Unproven .* .sums_gold" \
                "mutant_block_cycles_smaller:proof did fail" \
                "mutant_read_enable_low:Unproven .* .st_rdata_gold" \
                "mutant_queue_head_wrong:proof did fail" \
                "mutant_high_gate_open:proof did fail" \
                "mutant_offset_clamp_early:Unproven .* .offset_gold" \
                "mutant_offset_clamp_early_chip:Unproven .* .u_core.u_lms.u_datapath.offset_gold"

# The proofs and cases run side by side, one solver each, or two where a proof splits its base
# case from its induction step. The longest takes about 16 minutes alone.
mutant-proofs:
	mkdir -p $(MUTANT_OUT)
	rm -f $(MUTANT_OUT)/*.rc
	@status=0; \
	for name in $(MUTANT_PROOFS); do \
	  (if OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$name > $(MUTANT_OUT)/$$name.run 2>&1; \
	   then echo 0; else echo 1; fi > $(MUTANT_OUT)/$$name.rc) & \
	done; \
	for test in $(MUTANT_CASES); do \
	  name=$${test%%:*}; \
	  (if OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$name tests/cases > $(MUTANT_OUT)/$$name.log 2>&1; \
	   then echo 0; else echo 1; fi > $(MUTANT_OUT)/$$name.rc) & \
	done; \
	wait; \
	for name in $(MUTANT_PROOFS); do \
	  cat $(MUTANT_OUT)/$$name.run; \
	  [ "$$(cat $(MUTANT_OUT)/$$name.rc 2>/dev/null)" = 0 ] || { echo "FAIL $$name"; status=1; }; \
	done; \
	for test in $(MUTANT_CASES); do \
	  name=$${test%%:*}; \
	  rc=$$(cat $(MUTANT_OUT)/$$name.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then \
	    echo "FAIL $$name: the proof passed"; status=1; \
	  elif [ "$$rc" = missing ]; then \
	    echo "FAIL $$name: no result"; status=1; \
	  elif line=$$(grep -m 1 "$${test#*:}" $(MUTANT_OUT)/$$name.log); then \
	    echo "ok   $$name: $$line"; \
	  else \
	    echo "FAIL $$name: no line matching '$${test#*:}'"; status=1; \
	  fi; \
	done; \
	exit $$status
