#!/bin/sh
# Broadcast latency simulation of the chip netlist with the lane's own netlist: tests/latency/run.sh
# CHIP_ODB and LANE_ODB name the databases (default: the chip's newest stage, the routed lane), RUN
# the output folder under build/latency_sim (default: netlist).
# CASE=tests/cases/NAME.tcl edits the chip database before its netlist is written. SDF=1 takes
# the cell delays from OpenSTA instead of a clock-to-output delay on the registers alone.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
CHIP=$ROOT/build/kariba_chip
if [ -z "$CHIP_ODB" ]; then
  CHIP_ODB=$(ls -t "$CHIP/6_final.odb" "$CHIP/5_route.odb" "$CHIP/4_cts.odb" "$CHIP/3_place.odb" \
    2>/dev/null | head -n 1)
fi
LANE_ODB=${LANE_ODB:-$ROOT/build/corr_lane/6_final.odb}
RUN=${RUN:-netlist}
[ -z "$CASE" ] || RUN=case_$(basename "$CASE" .tcl)
OUT=$ROOT/build/latency_sim/$RUN${SDF:+_sdf}
mkdir -p "$OUT"

# Netlists
for odb in "$CHIP_ODB" "$LANE_ODB"; do
  [ -f "$odb" ] || { echo "LATENCY FAIL no database ${odb:-for the chip}"; exit 1; }
done
echo "LATENCY chip $CHIP_ODB"
echo "LATENCY lane $LANE_ODB"
ODB=$CHIP_ODB NETLIST=$OUT/kariba_chip.v MUTATION=${CASE:+$(realpath "$CASE")} \
  openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/latency/write_netlist.tcl" \
  > "$OUT/netlist_chip.log" 2>&1 || { tail -5 "$OUT/netlist_chip.log"; echo "LATENCY FAIL netlist"; exit 1; }
ODB=$LANE_ODB NETLIST=$OUT/corr_lane.v \
  openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/latency/write_netlist.tcl" \
  > "$OUT/netlist_lane.log" 2>&1 || { tail -5 "$OUT/netlist_lane.log"; echo "LATENCY FAIL netlist"; exit 1; }

# Delays: registers only, or OpenSTA's for every cell
if [ -n "$SDF" ]; then
  KIT_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
  LIBERTY="$KIT_LIB/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    $KIT_LIB/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    $KIT_LIB/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
    $KIT_LIB/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    $KIT_LIB/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"
  LANE_LIBERTY=${LANE_LIBERTY:-$ROOT/build/corr_lane/views/corr_lane_typ.lib}
  for level in corr_lane kariba_chip; do
    if [ $level = corr_lane ]; then
      odb=$LANE_ODB libraries=$LIBERTY mutation=
    else
      odb=$CHIP_ODB libraries="$LIBERTY $LANE_LIBERTY" mutation=${CASE:+$(realpath "$CASE")}
    fi
    spef=${odb%.odb}_typ.spef
    [ -f "$spef" ] || spef=
    echo "LATENCY $level delays from ${spef:-placement}"
    ODB=$odb LIBERTY=$libraries SPEF=$spef SDF=$OUT/${level}_sta.sdf MUTATION=$mutation \
      PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2} \
      openroad -no_init -no_splash -threads 1 -exit "$ROOT/tests/latency/write_sdf.tcl" \
      > "$OUT/sdf_$level.log" 2>&1 || { tail -5 "$OUT/sdf_$level.log"; echo "LATENCY FAIL sdf"; exit 1; }
  done
  DELAYS="--chip-sdf $OUT/kariba_chip_sta.sdf --lane-sdf $OUT/corr_lane_sta.sdf"
fi
python3 "$ROOT/tests/latency/prepare.py" "$OUT/kariba_chip.v" "$OUT/corr_lane.v" "$OUT" $DELAYS

# Build and run
# FUNCTIONAL stays undefined so that the SRAM models keep their clock-to-output delay.
iverilog -g2012 -gspecify -s latency_tb -I"$OUT" -o "$OUT/latency_tb.vvp" \
  "$LIB/sg13g2_io/verilog/sg13g2_io.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$OUT/kariba_chip_sim.v" "$OUT/corr_lane_sim.v" \
  "$ROOT/tb/spi_host.sv" "$ROOT/tests/latency/latency_tb.sv" > "$OUT/build.log" 2>&1 \
  || { grep -v "sorry:\|warning:\|^ *:" "$OUT/build.log" | head -20; echo "LATENCY FAIL build"; exit 1; }
(cd "$OUT" && vvp -n latency_tb.vvp > run.log 2>&1) || true

# Verdict
grep "^LATENCY" "$OUT/run.log" | head -40
grep "^LATENCY" "$OUT/run.log" | tail -n 1 | grep -q "^LATENCY PASS$"
