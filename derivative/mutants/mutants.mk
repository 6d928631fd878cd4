# Equivalence proofs of the mutant survivors of kariba_chip24, on the derivative's copy of the RTL

CHIP24_MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard derivative/mutants/*.sed))))
CHIP24_MUTANT_OUT := $(CHIP24_RTL)/mutant_proofs
CHIP24_MUTANT_JOBS ?= 3

# The five survivors of the derivative's function run are the mutations of five survivors of the
# release's draw. Survivors 3, 97 and 109 are those of the release proofs kariba_chip_4, 94 and
# 107, on modules that the derivative leaves as they were, so they keep those settings unchanged.
# Survivors 17 and 27 are those of kariba_chip_14 and 27, proved on the whole chip, so their
# settings take the derivative's top. Both cases clear bit 1 of the offset limit in place of bit
# 0, which changes WEIGHT word 21, and must fail on offset: on the engine alone and in the
# whole-chip cycle model of survivors 17 and 27.
.PHONY: chip24-mutant-proofs
CHIP24_MUTANT_CASES := "mutant_offset_clamp_early:Unproven .* .offset_gold" \
                       "mutant_offset_clamp_early_chip24:Unproven .* .u_core.u_lms.u_datapath.offset_gold"

# CHIP24_MUTANT_JOBS proofs and cases run side by side, one solver each, or two for survivor 97,
# whose base case and induction step are split, so three keep the run within four threads.
chip24-mutant-proofs: chip24-src
	mkdir -p $(CHIP24_MUTANT_OUT)
	rm -f $(CHIP24_MUTANT_OUT)/*.rc
	@status=0; \
	{ for name in $(CHIP24_MUTANT_PROOFS); do echo "$$name derivative/mutants run"; done; \
	  for test in $(CHIP24_MUTANT_CASES); do echo "$${test%%:*} derivative/mutants/cases log"; done; } \
	| xargs -P $(CHIP24_MUTANT_JOBS) -L 1 sh -c \
	  'if RTL_DIR=$(CHIP24_SRC)/rtl OUT=$(CHIP24_MUTANT_OUT) tests/mutants/prove.sh "$$0" "$$1" \
	     > "$(CHIP24_MUTANT_OUT)/$$0.$$2" 2>&1; then echo 0; else echo 1; fi > "$(CHIP24_MUTANT_OUT)/$$0.rc"'; \
	for name in $(CHIP24_MUTANT_PROOFS); do \
	  cat $(CHIP24_MUTANT_OUT)/$$name.run; \
	  [ "$$(cat $(CHIP24_MUTANT_OUT)/$$name.rc 2>/dev/null)" = 0 ] || { echo "FAIL $$name"; status=1; }; \
	done; \
	for test in $(CHIP24_MUTANT_CASES); do \
	  name=$${test%%:*}; \
	  rc=$$(cat $(CHIP24_MUTANT_OUT)/$$name.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then \
	    echo "FAIL $$name: the proof passed"; status=1; \
	  elif [ "$$rc" = missing ]; then \
	    echo "FAIL $$name: no result"; status=1; \
	  elif line=$$(grep -m 1 "$${test#*:}" $(CHIP24_MUTANT_OUT)/$$name.log); then \
	    echo "ok   $$name: $$line"; \
	  else \
	    echo "FAIL $$name: no line matching '$${test#*:}'"; status=1; \
	  fi; \
	done; \
	exit $$status
