#!/bin/sh
# Scan shift simulation of the chip with Icarus: tests/scan/run.sh
# CHIP_ODB and LANE_ODB name other databases, and SCAN_SIM_OUT another output folder.
# CASE=tests/cases/NAME.tcl edits the chip database before its netlist is written, and the run is
# then expected to fail.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
CHIP_ODB=${CHIP_ODB:-$ROOT/build/kariba_chip/3_place.odb}
LANE_ODB=${LANE_ODB:-$ROOT/build/corr_lane/3_place.odb}
OUT=${SCAN_SIM_OUT:-$ROOT/build/scan_sim}/${CASE:+case_$(basename "$CASE" .tcl)}
OUT=${OUT%/}
mkdir -p "$OUT"

# Netlists
for odb in "$CHIP_ODB" "$LANE_ODB"; do
  [ -f "$odb" ] || { echo "SCAN FAIL no database $odb"; exit 1; }
done
ODB=$CHIP_ODB NETLIST=$OUT/kariba_chip.v MUTATION=${CASE:+$(realpath "$CASE")} \
  openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/scan/write_netlist.tcl" \
  > "$OUT/netlist_chip.log" 2>&1 || { tail -5 "$OUT/netlist_chip.log"; echo "SCAN FAIL netlist"; exit 1; }
ODB=$LANE_ODB NETLIST=$OUT/corr_lane.v \
  openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/scan/write_netlist.tcl" \
  > "$OUT/netlist_lane.log" 2>&1 || { tail -5 "$OUT/netlist_lane.log"; echo "SCAN FAIL netlist"; exit 1; }

# Chain lengths from the netlists
python3 "$ROOT/tests/scan/chains.py" "$OUT/kariba_chip.v" "$OUT/corr_lane.v" "$OUT/chains.args" \
  | tee "$OUT/chains.log"
[ -s "$OUT/chains.args" ] && ! grep -q "^SCAN FAIL" "$OUT/chains.log" || exit 1

# Simulation copies
# Each flop and latch of the kit becomes its unit-delay wrapper from scan_tb.sv. A kit register
# without a wrapper stops the build.
for netlist in kariba_chip corr_lane; do
  sed -E 's/^(\s*)sg13g2_((s?dfrbpq?|sdfbbp|dl[hl]r?q?)_[0-9]+) /\1unit_delay_\2 /' \
    "$OUT/$netlist.v" > "$OUT/${netlist}_sim.v"
done

# Build and shift
iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$OUT/scan_tb.vvp" \
  "$LIB/sg13g2_io/verilog/sg13g2_io.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$OUT/kariba_chip_sim.v" "$OUT/corr_lane_sim.v" "$ROOT/tests/scan/scan_tb.sv" > "$OUT/build.log" 2>&1 \
  || { grep -v "sorry:" "$OUT/build.log" | head -20; echo "SCAN FAIL build"; exit 1; }
vvp -n "$OUT/scan_tb.vvp" $(cat "$OUT/chains.args") > "$OUT/run.log" 2>&1 || true
grep "^SCAN" "$OUT/run.log" | head -30
grep "^SCAN" "$OUT/run.log" | tail -n 1 | grep -q "^SCAN PASS$"
