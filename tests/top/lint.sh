#!/bin/sh
# Lint of the whole chip: Verilator -Wall with the waivers in tests/top/lint.vlt, then yosys
# read_slang elaboration and check. Any other warning fails.
# Usage: tests/top/lint.sh [--wrong]
# --wrong lints pps_latch with tests/cases/pps_latch_narrow.sed applied, and must then fail.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/rtl/lint
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"
cd "$ROOT"

SOURCES=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
if [ "$1" = "--wrong" ]; then
  OUT=$OUT/wrong
  mkdir -p "$OUT"
  sed -f tests/cases/pps_latch_narrow.sed rtl/top/pps_latch.sv > "$OUT/pps_latch.sv"
  cmp -s rtl/top/pps_latch.sv "$OUT/pps_latch.sv" && { echo "FAIL the bad case changed nothing"; exit 1; }
  SOURCES="$(echo "$SOURCES" | grep -v '/pps_latch.sv$') $OUT/pps_latch.sv"
fi

status=0
verilator --lint-only -Wall --timing -Wno-fatal -Wno-SPECIFYIGN --top-module kariba_chip tests/top/lint.vlt \
  "$LIB"/sg13g2_io/verilog/sg13g2_io.v \
  "$LIB"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$LIB"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  "$LIB"/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $SOURCES > "$OUT/verilator.log" 2>&1 || status=1
# Kit models are not ours, whatever the waiver file leaves of them
grep "^%Warning\|^%Error" "$OUT/verilator.log" | grep -v "^%Warning-[A-Z]*: $LIB/" > "$OUT/findings.txt" || true
if [ $status -ne 0 ] || [ -s "$OUT/findings.txt" ]; then
  head -20 "$OUT/findings.txt"
  echo "FAIL verilator lint"
  exit 1
fi

SOURCES="$SOURCES" yosys -l "$OUT/yosys.log" -c tests/top/lint.tcl > /dev/null 2>&1 || status=1
if [ $status -ne 0 ] || grep -qiE "^warning|^error|: warning:|: error:" "$OUT/yosys.log"; then
  grep -iE "^warning|^error|: warning:|: error:" "$OUT/yosys.log" | head -20
  echo "FAIL yosys read_slang"
  exit 1
fi
echo "PASS lint, no warnings from verilator -Wall or yosys read_slang"
