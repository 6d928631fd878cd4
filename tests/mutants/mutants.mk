# Equivalence proofs of the mutant survivors, included by tests/tests.mk

MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard tests/mutants/*.sed))))
MUTANT_PROOFS := $(filter-out %.helpers,$(MUTANT_PROOFS))
MUTANT_OUT := $(BUILD)/mutant_proofs

# Every proof runs even after a failure. The cases in tests/cases change an output, so their
# proofs must fail: the tap bank case on the tap sums, the block cycles case in its induction, the
# code memory read enable held low on the read data, a code memory enable that outlasts the reset
# on that enable outside reset, a queue head read at the write pointer on the bus grant, and a
# high word gate held open on the high word outside its fills. The two prefetch cases load the
# prefetch word at setup step 3 in place of step 11, or one word short, and the first crossing
# then fetches the wrong word. They must fail in the induction with the settings of survivors 16
# and 109. The two offset cases clear bit 1 of the lower limit in place of bit 0, which clamps a
# balance of 1 - L to -L wherever bit 1 of the limit L is set, and so changes WEIGHT word 21. They
# must fail on offset, with the settings of survivor 4 and with the whole-chip cycle model of
# survivors 14 and 27.
.PHONY: mutant-proofs
MUTANT_CASES := "mutant_bank_gate_narrow:Unproven .* .sums_gold" \
                "mutant_block_cycles_smaller:proof did fail" \
                "mutant_read_enable_low:Unproven .* .st_rdata_gold" \
                "mutant_code_enable_held:Unproven .* .u_lane.code_enable_running_gold" \
                "mutant_queue_head_wrong:proof did fail" \
                "mutant_high_gate_open:proof did fail" \
                "mutant_prefetch_step_early:proof did fail" \
                "mutant_prefetch_word_short:proof did fail" \
                "mutant_offset_clamp_early:Unproven .* .offset_gold" \
                "mutant_offset_clamp_early_chip:Unproven .* .u_core.u_lms.u_datapath.offset_gold"

# The proofs and cases run MUTANT_JOBS at a time, one solver each, or two where a proof splits its
# base case from its induction step. A lane proof in its wrapper takes up to about 10 GB with both
# halves, and three of them with their two failing cases side by side would need about 50 GB, so
# the runs queue. The longest takes about 30 minutes.
MUTANT_JOBS ?= 3
mutant-proofs:
	mkdir -p $(MUTANT_OUT)
	rm -f $(MUTANT_OUT)/*.rc
	@status=0; \
	{ for name in $(MUTANT_PROOFS); do echo "proof $$name"; done; \
	  for test in $(MUTANT_CASES); do echo "case $${test%%:*}"; done; } | \
	xargs -P $(MUTANT_JOBS) -L 1 sh -c 'if [ "$$0" = proof ]; \
	    then OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$1 > $(MUTANT_OUT)/$$1.run 2>&1; \
	    else OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$1 tests/cases > $(MUTANT_OUT)/$$1.log 2>&1; fi; \
	  echo $$? > $(MUTANT_OUT)/$$1.rc'; \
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
