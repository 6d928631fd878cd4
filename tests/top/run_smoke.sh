#!/bin/sh
# Builds and runs the top-level smoke test with Verilator. LANE_SRC may name other lane sources.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/top_rtl/smoke
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
LANE_SRC=${LANE_SRC:-$(ls "$ROOT"/rtl/lane/*.sv 2>/dev/null)}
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
  "$ROOT"/rtl/common/*.sv $LANE_SRC "$ROOT"/rtl/top/*.sv "$ROOT"/tests/top/smoke_tb.sv > "$OUT"/build.log
"$OUT"/smoke_tb | tee "$OUT"/run.log
grep -q "^PASS smoke_tb" "$OUT"/run.log
