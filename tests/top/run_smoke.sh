#!/bin/sh
# Builds and runs the top-level smoke test with Verilator. LANE_SRC may name other lane sources.
# Usage: tests/top/run_smoke.sh [--wrong]
# --wrong builds the store arbiter with tests/cases/store_arbiter_unlocked_host.sed applied, and
# the run must then fail.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/top_rtl/smoke
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
LANE_SRC=${LANE_SRC:-$(ls "$ROOT"/rtl/lane/*.sv 2>/dev/null)}
TOP_SRC=$(ls "$ROOT"/rtl/top/*.sv)
if [ "$1" = "--wrong" ]; then
  OUT=$ROOT/build/top_rtl/smoke_wrong
  mkdir -p "$OUT"
  sed -f "$ROOT/tests/cases/store_arbiter_unlocked_host.sed" "$ROOT/rtl/top/store_arbiter.sv" > "$OUT/store_arbiter.sv"
  cmp -s "$ROOT/rtl/top/store_arbiter.sv" "$OUT/store_arbiter.sv" && { echo "FAIL the bad case changed nothing"; exit 1; }
  TOP_SRC=$(ls "$ROOT"/rtl/top/*.sv | grep -v "/store_arbiter.sv$")
  TOP_SRC="$TOP_SRC $OUT/store_arbiter.sv"
fi
mkdir -p "$OUT"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
  -DFUNCTIONAL --top-module smoke_tb -Mdir "$OUT" -o smoke_tb \
  "$LIB"/sg13g2_io/verilog/sg13g2_io.v \
  "$LIB"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$LIB"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  "$ROOT"/rtl/common/*.sv $LANE_SRC $TOP_SRC "$ROOT"/tests/top/smoke_tb.sv > "$OUT"/build.log
"$OUT"/smoke_tb | tee "$OUT"/run.log
grep -q "^PASS smoke_tb" "$OUT"/run.log
