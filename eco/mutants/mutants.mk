# Equivalence proofs of the ECO's mutant survivors, on the patched copy of the RTL

ECO_MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard eco/mutants/*.sed))))
ECO_MUTANT_OUT := $(BUILD)/mutant_proofs_eco
ECO_MUTANT_JOBS ?= 5

# Survivors 13, 26, 94, 105 and 107 are the mutations of the release proofs kariba_chip_11, 26,
# 93, 103 and 106, at lines that the patch leaves as they were, so they keep the release's sed and
# settings. The release's own cases already fail with the settings of 93, 103 and 106. Survivor 4
# is new. Both cases clear bit 1 of the lower limit in place of bit 0, which clamps a balance of
# 1 - L to -L wherever bit 1 of the limit L is set (h = 2 gives L = 3), and so changes WEIGHT word
# 21. They must fail on offset, with the settings of survivor 4 and with the whole-chip cycle
# model of 13 and 26, which no release case covers.
.PHONY: eco-mutant-proofs
ECO_MUTANT_CASES := "mutant_offset_clamp_early:Unproven .* .offset_gold" \
                    "mutant_offset_clamp_early_chip:Unproven .* .u_core.u_lms.u_datapath.offset_gold"

# ECO_MUTANT_JOBS proofs and cases run side by side, one solver each, or two for survivor 94,
# whose base case and induction step are split.
eco-mutant-proofs: eco-src
	mkdir -p $(ECO_MUTANT_OUT)
	rm -f $(ECO_MUTANT_OUT)/*.rc
	@status=0; \
	{ for name in $(ECO_MUTANT_PROOFS); do echo "$$name eco/mutants run"; done; \
	  for test in $(ECO_MUTANT_CASES); do echo "$${test%%:*} eco/mutants/cases log"; done; } \
	| xargs -P $(ECO_MUTANT_JOBS) -L 1 sh -c \
	  'if RTL_DIR=$(ECO_SRC)/rtl OUT=$(ECO_MUTANT_OUT) tests/mutants/prove.sh "$$0" "$$1" \
	     > "$(ECO_MUTANT_OUT)/$$0.$$2" 2>&1; then echo 0; else echo 1; fi > "$(ECO_MUTANT_OUT)/$$0.rc"'; \
	for name in $(ECO_MUTANT_PROOFS); do \
	  cat $(ECO_MUTANT_OUT)/$$name.run; \
	  [ "$$(cat $(ECO_MUTANT_OUT)/$$name.rc 2>/dev/null)" = 0 ] || { echo "FAIL $$name"; status=1; }; \
	done; \
	for test in $(ECO_MUTANT_CASES); do \
	  name=$${test%%:*}; \
	  rc=$$(cat $(ECO_MUTANT_OUT)/$$name.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then \
	    echo "FAIL $$name: the proof passed"; status=1; \
	  elif [ "$$rc" = missing ]; then \
	    echo "FAIL $$name: no result"; status=1; \
	  elif line=$$(grep -m 1 "$${test#*:}" $(ECO_MUTANT_OUT)/$$name.log); then \
	    echo "ok   $$name: $$line"; \
	  else \
	    echo "FAIL $$name: no line matching '$${test#*:}'"; status=1; \
	  fi; \
	done; \
	exit $$status
