#!/bin/sh
# Builds kariba_tb on the RTL with Verilator and runs it: tb/run.sh [TEST ...] (default: every run)
# A TEST of the form A,B runs A and then B in one simulation, as the design files list them.
# NO_BUILD=1 reuses the last build. Runs go JOBS (default 4) at a time, each from the project root.
# CASE=tests/cases/NAME.sed edits a copy of the RTL first, and the runs are then expected to fail.
set -e
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/bench/sim}
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
JOBS=${JOBS:-4}
TESTS=${*:-"workload code resets spi cs_n pps_epoch collisions slot_edges lms_limits limits lms_slope epoch_rules pps_reset"}
mkdir -p "$OUT"

# Design sources, or an edited copy of them
RTL=$ROOT/rtl
if [ -n "$CASE" ]; then
  RTL=$OUT/rtl
  rm -rf "$RTL"
  # -L copies a linked rtl/ as files, so that the edit never reaches the linked sources
  cp -rL "$ROOT/rtl" "$RTL"
  for file in "$RTL"/*/*.sv; do
    sed -i -f "$CASE" "$file"
  done
  if diff -r "$ROOT/rtl" "$RTL" > /dev/null; then
    echo "FAIL $CASE changed nothing"
    exit 1
  fi
fi

# Build, with the kit's cell and memory models and the flags that sign-off uses
if [ -z "$NO_BUILD" ]; then
  verilator --binary --timing --assert -j "$JOBS" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module kariba_tb -Mdir "$OUT/obj" -o kariba_tb \
    "$LIB/sg13g2_io/verilog/sg13g2_io.v" \
    "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$RTL"/common/*.sv "$RTL"/lane/*.sv "$RTL"/top/*.sv \
    "$ROOT/tb/spi_host.sv" "$ROOT/tb/adc_source.sv" "$ROOT/tb/kariba_tb.sv" \
    > "$OUT/build.log" 2>&1 || { grep -m 20 "%Error" "$OUT/build.log"; echo "FAIL build"; exit 1; }
fi

# Runs
cd "$ROOT"
for test in $TESTS; do
  echo "$test"
done | xargs -P "$JOBS" -I NAME sh -c \
  "'$OUT/obj/kariba_tb' +verilator+seed+1 +test=NAME +period_ns=9.775 > '$OUT/NAME.log' 2>&1 || true"

# Verdicts: the last line before Verilator's own report, and the run's wall time
status=0
for test in $TESTS; do
  log=$OUT/$test.log
  verdict=$(grep -v "^- \|^FIGURE" "$log" | tail -n 1)
  wall=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log")
  printf '%-20s %6s s  %s\n' "$test" "${wall:-?}" "$verdict"
  grep -h "^FIGURE" "$log" || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    status=1
  fi
done
exit $status
