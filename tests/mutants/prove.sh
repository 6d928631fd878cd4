#!/bin/sh
# Equivalence proof of one mutant: tests/mutants/prove.sh NAME [DIR]
# DIR (default tests/mutants) holds NAME.sed, the mutation, and NAME.conf, the proof settings.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NAME=$1
DIR=${2:-$ROOT/tests/mutants}
OUT=${OUT:-$ROOT/build/mutant_proofs}/$NAME
MODELS=$ROOT/tests/mutants/cells.v
[ -f "$DIR/$NAME.sed" ] && [ -f "$DIR/$NAME.conf" ] || { echo "PROOF FAIL $NAME: no $DIR/$NAME.sed or .conf"; exit 1; }

# Settings: TOP, CLOCKS (exact or cycle), DIFFER, SPLIT, STEPS, SECONDS_LIMIT, SOLVER, HELPERS,
# CODE_MEMORY (1 for the code memory's read register model), CUT (modules left as black boxes),
# CUT_PARTS (modules used only inside the CUT modules, read with them and then dropped),
# WRAPPER (a file whose module drives TOP), INDUCTION (sat only: a known induction length, whose
# base case and induction step then run as two processes side by side)
TOP=
CODE_MEMORY=0
CUT=
CUT_PARTS=
WRAPPER=
CLOCKS=exact
DIFFER=
SPLIT=0
SOLVER=equiv
HELPERS=
INDUCTION=
STEPS=${STEPS:-2}
SECONDS_LIMIT=${SECONDS_LIMIT:-900}
. "$DIR/$NAME.conf"
[ -n "$TOP" ] || { echo "PROOF FAIL $NAME: no TOP in $NAME.conf"; exit 1; }

# Original and mutated copies of the RTL, from rtl/ or a patched copy in RTL_DIR
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
rm -rf "$OUT"
mkdir -p "$OUT/gold" "$OUT/gate"
cp "$RTL_DIR"/*/*.sv "$OUT/gold/"
cp "$RTL_DIR"/*/*.sv "$OUT/gate/"
for file in "$OUT"/gate/*.sv; do
  sed -i -f "$DIR/$NAME.sed" "$file"
done
if diff -r "$OUT/gold" "$OUT/gate" > "$OUT/mutation.diff"; then
  echo "PROOF FAIL $NAME: $NAME.sed changed nothing"
  exit 1
fi
printf '%s\n' $DIFFER > "$OUT/differ.txt"

# Helper invariants, assumptions and compared wires go into both copies after the comparison
# above, and are proven with the rest. The SAT solver alone reads assertions.
ASSERTIONS=--ignore-assertions
if [ -n "$HELPERS" ]; then
  for file in $(grep -l "^module $TOP " "$OUT"/gold/*.sv "$OUT"/gate/*.sv); do
    sed -i -f "$ROOT/$HELPERS" "$file"
  done
  [ "$SOLVER" = sat ] && ASSERTIONS=
fi

# One step per CLK edge leaves clock gating out, so in that model no clock gate or clock may be
# among the signals that differ: the proof must show them equal.
if [ "$CLOCKS" = cycle ] && grep -q "GATE$\|GCLK$\|gated_clk$\|enable_latched$\|clk$" "$OUT/differ.txt"; then
  echo "PROOF FAIL $NAME: a clock or clock gate among the signals that may differ in the cycle model"
  exit 1
fi

# Each side read, flattened, and its SRAMs and CUT modules turned inside out. The RTL's
# assertions are left out unless helpers turn some of them into assumptions.
MAIN=$TOP
[ -n "$WRAPPER" ] && MAIN=$(basename "$WRAPPER" .v)
read_side() {
  sources=$(ls "$OUT/$1"/*.sv)
  cut_sources=
  cut_cells=
  for module in $CUT; do
    sources=$(echo "$sources" | grep -v "/$module.sv$")
    cut_sources="$cut_sources --top $module $OUT/$1/$module.sv"
    cut_cells="$cut_cells t:$module"
  done
  for module in $CUT_PARTS; do
    sources=$(echo "$sources" | grep -v "/$module.sv$")
    cut_sources="$cut_sources $OUT/$1/$module.sv"
  done
  cat <<YOSYS
read_verilog -sv $MODELS
$([ "$CODE_MEMORY" = 1 ] && echo "read_verilog -sv -overwrite $ROOT/tests/mutants/sram_models.v")
$([ -n "$CUT" ] && echo "read_slang --ignore-assertions --compat vcs $cut_sources $OUT/$1/clock_gate.sv")
$([ -n "$CUT" ] && echo "blackbox $CUT")
$([ -n "$CUT_PARTS" ] && echo "delete $CUT_PARTS")
read_slang --top $TOP $ASSERTIONS --compat vcs $(echo $sources)
$([ -n "$WRAPPER" ] && echo "read_verilog -formal $ROOT/$WRAPPER")
hierarchy -top $MAIN
proc
memory
flatten
delete t:sg13g2_IOPad*V*
expose -evert t:RM_IHPSG13_* t:sram_array_*$cut_cells
rename $MAIN $1
YOSYS
  [ "$SPLIT" = 1 ] && echo "splitnets"
  echo "design -stash $1"
}

{
  read_side gold
  read_side gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  # exact: every clock, gated clock and latch as a signal. cycle: one step per CLK edge.
  if [ "$CLOCKS" = exact ]; then
    echo "clk2fflogic"
  else
    echo "async2sync"
  fi
  if [ "$SOLVER" = sat ]; then
    echo "equiv_make -make_assert -blacklist $OUT/differ.txt gold gate equiv"
    echo "hierarchy -top equiv"
  else
    echo "equiv_make -blacklist $OUT/differ.txt gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq $STEPS"
    echo "equiv_induct -seq $STEPS"
    echo "equiv_status -assert"
  fi
} > "$OUT/proof.ys"

SAT="sat -verify -prove-asserts -set-assumes -set-init-zero -seq 1"
if [ "$SOLVER" = sat ] && [ -n "$INDUCTION" ]; then
  # The searches for shorter inductions, which all fail, took most of the single run's time. The
  # base case covers every step up to the induction length, so the two halves prove the same.
  cp "$OUT/proof.ys" "$OUT/proof_base.ys"
  echo "$SAT -tempinduct-baseonly -maxsteps $INDUCTION equiv" >> "$OUT/proof_base.ys"
  echo "$SAT -tempinduct-inductonly -initsteps $((INDUCTION - 1)) -maxsteps $INDUCTION equiv" \
    >> "$OUT/proof.ys"
elif [ "$SOLVER" = sat ]; then
  echo "$SAT -tempinduct -maxsteps $STEPS equiv" >> "$OUT/proof.ys"
fi

# Every signal of the same name must be equal in every step, apart from those in DIFFER, and
# that must follow by induction. An undecided proof or a time-out fails.
# The two halves of a split proof run side by side, and a half that fails stops the other, so
# that a failing case does not hold a second solver's memory for minutes.
# SECONDS_LIMIT bounds each solver's processor time, so that a proof is judged alike on a busy
# machine: three sign-off runs side by side stretched 470 s proofs past a wall-clock limit of
# 900 s. Four times the limit in wall-clock time stops a solver that waits on anything else.
run_half() {
  status=0
  (ulimit -t "$SECONDS_LIMIT"
   exec timeout $((4 * SECONDS_LIMIT)) yosys -q -l "$OUT/$1.log" "$OUT/$1.ys" > /dev/null 2>&1) \
    || status=$?
  echo $status > "$OUT/$1.rc"
}
rm -f "$OUT/proof.rc" "$OUT/proof_base.rc"
if [ -f "$OUT/proof_base.ys" ]; then
  run_half proof_base &
  base=$!
  run_half proof &
  induction=$!
  while [ ! -f "$OUT/proof.rc" ] || [ ! -f "$OUT/proof_base.rc" ]; do
    for half in proof proof_base; do
      if [ -f "$OUT/$half.rc" ] && [ "$(cat "$OUT/$half.rc")" != 0 ]; then
        pkill -f "yosys.* $OUT/proof" || true
      fi
    done
    sleep 2
  done
  wait "$base" "$induction" || true
else
  run_half proof
fi
# A half stopped by its sibling has no ERROR line, so the reason comes from the half that failed.
reason_of() {
  case $(cat "$OUT/$1.rc") in
    124) echo "wall-clock time-out after $((4 * SECONDS_LIMIT)) s" ;;
    137|152) echo "processor time limit of $SECONDS_LIMIT s reached" ;;
    *) grep -m 1 "ERROR" "$OUT/$1.log" 2>/dev/null || echo "stopped with status $(cat "$OUT/$1.rc")" ;;
  esac
}
if [ -f "$OUT/proof_base.ys" ] && grep -q "ERROR" "$OUT/proof_base.log"; then
  echo "PROOF FAIL $NAME: base case: $(reason_of proof_base)"
  exit 1
fi
if [ "$(cat "$OUT/proof.rc")" = 0 ] \
   && grep -q "Equivalence successfully proven\|Induction step proven: SUCCESS" "$OUT/proof.log"; then
  if [ -f "$OUT/proof_base.ys" ] && { [ "$(cat "$OUT/proof_base.rc")" != 0 ] \
       || ! grep -q "proved base case for $INDUCTION steps: SUCCESS" "$OUT/proof_base.log"; }; then
    echo "PROOF FAIL $NAME: base case: $(reason_of proof_base)"
    exit 1
  fi
  proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$OUT/proof.log" | tail -n 1)
  proven=${proven:-$(grep "^Import proof for assert" "$OUT/proof.log" | sort -u | wc -l)}
  seconds=$(sed -n 's/.*time: \([0-9.]*\)s.*/\1/p' "$OUT/proof.log" | tail -n 1)
  if [ -f "$OUT/proof_base.ys" ]; then
    base_seconds=$(sed -n 's/.*time: \([0-9.]*\)s.*/\1/p' "$OUT/proof_base.log" | tail -n 1)
    echo "PROOF PASS $NAME: $proven pairs or assertions proven, base case of $INDUCTION steps in $base_seconds s, induction in $seconds s"
  else
    echo "PROOF PASS $NAME: $proven pairs or assertions proven in $seconds s"
  fi
else
  echo "PROOF FAIL $NAME: $(reason_of proof)"
  grep "Unproven \$equiv" "$OUT/proof.log" 2>/dev/null | head -n 5
  exit 1
fi
