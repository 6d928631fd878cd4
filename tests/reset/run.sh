#!/bin/sh
# Four-state reset simulation of the chip with Icarus: tests/reset/run.sh
# NETLIST="chip.v lane.v" simulates those netlists instead of the RTL. CASE=tests/cases/NAME.sed
# edits a copy of the RTL first, and the run is then expected to fail.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
NAME=${NAME:-${CASE:+case_$(basename "$CASE" .sed)}}
NAME=${NAME:-${NETLIST:+netlist}}
OUT=$ROOT/build/reset_sim/${NAME:-rtl}
rm -rf "$OUT"
mkdir -p "$OUT/rtl"

# Design sources
if [ -n "$NETLIST" ]; then
  for file in $NETLIST; do
    [ -f "$file" ] || { echo "RESET FAIL no netlist $file"; exit 1; }
  done
  DESIGN=$NETLIST
else
  python3 "$ROOT/tests/reset/prepare_rtl.py" "$OUT/rtl" "$ROOT"/rtl/*/*.sv
  if [ -n "$CASE" ]; then
    cp -r "$OUT/rtl" "$OUT/rtl_before"
    for file in "$OUT"/rtl/*.sv; do
      sed -i -f "$CASE" "$file"
    done
    if diff -rq "$OUT/rtl_before" "$OUT/rtl" > /dev/null; then
      echo "RESET FAIL $CASE changed nothing"
      exit 1
    fi
  fi
  DESIGN=$(ls "$OUT"/rtl/*.sv)
fi

# Build and run
iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$OUT/reset_tb.vvp" \
  "$LIB/sg13g2_io/verilog/sg13g2_io.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  $DESIGN "$ROOT/tests/reset/reset_tb.sv" > "$OUT/build.log" 2>&1 \
  || { grep -v "sorry:" "$OUT/build.log" | head -20; echo "RESET FAIL build"; exit 1; }
vvp -n "$OUT/reset_tb.vvp" > "$OUT/run.log" 2>&1 || true
grep "^RESET" "$OUT/run.log" | head -22
grep "^RESET" "$OUT/run.log" | tail -n 1 | grep -q "^RESET PASS"
