#!/bin/sh
# Builds and runs the lane testbench in Verilator, then checks it against the reference model.
# Usage: tests/lane/run.sh [--wrong]
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/lane_rtl/sim
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"

python3 "$ROOT/tests/lane/lane_check.py" generate "$OUT"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --top-module corr_lane_tb -Mdir "$OUT/obj" -o corr_lane_tb \
  "$ROOT/tests/lane/corr_lane_tb.sv" "$ROOT/tests/lane/clock_gate_cell.v" \
  "$ROOT"/rtl/lane/*.sv "$ROOT/rtl/common/clock_gate.sv" \
  "$ROOT/rtl/common/sram_1024x64.sv" "$ROOT/rtl/common/sram_256x32.sv" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$OUT/build.log" 2>&1 || {
    tail -30 "$OUT/build.log"; echo "FAIL build"; exit 1; }

rm -f "$OUT/lane_results.txt"
(cd "$OUT" && ./obj/corr_lane_tb +vectors=lane_vectors.txt +out=lane_results.txt) > "$OUT/run.log" 2>&1 || true
tail -5 "$OUT/run.log"
if grep -q "Assertion failed\|FAIL" "$OUT/run.log"; then
  grep "Assertion failed\|FAIL" "$OUT/run.log" | head -10
  echo "FAIL testbench"
  exit 1
fi
python3 "$ROOT/tests/lane/lane_check.py" check "$OUT" "$@"
