# Equivalence proofs of the mutant survivors, included by tests/tests.mk

MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard tests/mutants/*.sed))))
MUTANT_PROOFS := $(filter-out %.helpers,$(MUTANT_PROOFS))
MUTANT_OUT := $(BUILD)/mutant_proofs

# Every proof runs even after a failure. The two cases in tests/cases change an output, so their
# proofs must fail: the tap bank case on the tap sums, the block cycles case in its induction.
.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_OUT)
	@status=0; \
	for name in $(MUTANT_PROOFS); do \
	  OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$name || status=1; \
	done; \
	for test in "mutant_bank_gate_narrow:Unproven .* .sums_gold" \
	            "mutant_block_cycles_smaller:proof did fail"; do \
	  name=$${test%%:*}; \
	  if OUT=$(MUTANT_OUT) tests/mutants/prove.sh $$name tests/cases > $(MUTANT_OUT)/$$name.log 2>&1; then \
	    echo "FAIL $$name: the proof passed"; status=1; \
	  elif line=$$(grep -m 1 "$${test#*:}" $(MUTANT_OUT)/$$name.log); then \
	    echo "ok   $$name: $$line"; \
	  else \
	    echo "FAIL $$name: no line matching '$${test#*:}'"; status=1; \
	  fi; \
	done; \
	exit $$status
