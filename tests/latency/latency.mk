# Broadcast latency simulation of the chip netlist, included by the Makefile
# LATENCY_CHIP_ODB and LATENCY_LANE_ODB choose the databases, LATENCY_SDF=1 the delays from OpenSTA,
# LATENCY_RUN the folder under build/latency_sim.
LATENCY_ENV := CHIP_ODB=$(LATENCY_CHIP_ODB) LANE_ODB=$(LATENCY_LANE_ODB) SDF=$(LATENCY_SDF) RUN=$(LATENCY_RUN)
LATENCY_CASE := tests/cases/kariba_chip_broadcast_extra_stage.tcl

.PHONY: latency-sim latency-sim-bad
latency-sim:
	$(LATENCY_ENV) tests/latency/run.sh

# Lane 1 with one more broadcast register must fail on its latency and on the other lanes' cycle
latency-sim-bad:
	@log=$(BUILD)/latency_sim/case_$(basename $(notdir $(LATENCY_CASE)))$(if $(LATENCY_SDF),_sdf)/verdict.log; \
	mkdir -p $$(dirname $$log); \
	if $(LATENCY_ENV) CASE=$(LATENCY_CASE) tests/latency/run.sh > $$log 2>&1; then \
	  cat $$log; echo "FAIL latency-sim-bad: the run passed"; exit 1; \
	fi; \
	cat $$log; \
	for pattern in '^LATENCY FAIL slot 0 lane 1: 6 cycles, expected 5' '^LATENCY FAIL slot 0 lane 1: cycle [0-9]+, lane 0 at'; do \
	  grep -Eq "$$pattern" $$log || { echo "FAIL latency-sim-bad: no line matching '$$pattern'"; exit 1; }; \
	done; \
	echo "ok   latency-sim-bad: lane 1 fails one cycle late"
