#!/usr/bin/env bash
# Each own check must fail on its bad input in tests/cases, with the failure that the input is
# meant to cause. Usage: scripts/check_cases.sh [PLACED_ODB]
set -uo pipefail
cd "$(dirname "$0")/.."

placed=${1:-build/corr_lane/3_place.odb}
if [[ ! -f $placed ]]; then
  echo "check_cases: $placed does not exist"
  exit 1
fi
export PLACED_ODB=$(realpath "$placed")
cases=$PWD/tests/cases
failed=0

# Run one check on one bad input and expect it to fail with a line matching each pattern.
# Arguments: case name, script, patterns, then -- and the script's variables.
expect_failure() {
  local name=$1 script=$2
  shift 2
  local patterns=()
  while [[ $1 != -- ]]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=build/corr_lane/logs/case_$name.log
  env "$@" CHECK_SCRIPT=$script CHECK_LOG=case_$name \
    make --no-print-directory lane-check-script >/dev/null 2>&1
  local status=$?
  if [[ $status -eq 0 ]]; then
    echo "FAIL $name: $script passed"
    failed=$((failed + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if grep -Eq "$pattern" "$log"; then
      echo "ok   $name: $(grep -E "$pattern" "$log" | head -1)"
    else
      echo "FAIL $name: $script failed without a line matching '$pattern' (see $log)"
      failed=$((failed + 1))
    fi
  done
}

# Lane, placed
sdc=$PWD/constraints/corr_lane.sdc
targets=$PWD/flow/corr_lane/targets.tcl
expect_failure unmatched scripts/check_placed.tcl '^FAIL constraints: .*not found' \
  -- CHECK_SDC=$cases/corr_lane_unmatched.sdc
expect_failure unconstrained scripts/check_placed.tcl '^FAIL constraints: check_setup' \
  -- CHECK_SDC=$cases/corr_lane_unconstrained.sdc
expect_failure macro_overlap scripts/check_placed.tcl '^FAIL macro .*overlaps' '^FAIL macro .*grid' \
  -- CHECK_SDC=$sdc MUTATION=$cases/corr_lane_macro_overlap.tcl
expect_failure supply_open scripts/check_placed.tcl '^FAIL supply: ' \
  -- CHECK_SDC=$sdc MUTATION=$cases/corr_lane_supply_open.tcl
expect_failure targets_bad scripts/check_floorplan.tcl '^FAIL utilization: ' \
  '^FAIL keep-out: the flow' '^FAIL macro .*orientation' '^FAIL pin .*not on the north edge' \
  '^FAIL layers: the flow routes' '^FAIL macro .* um from A_DOUT' \
  -- TARGETS=$cases/corr_lane_targets_bad.tcl
expect_failure keepout scripts/check_floorplan.tcl '^FAIL keep-out: .*lies within' \
  -- TARGETS=$targets MUTATION=$cases/corr_lane_keepout.tcl
expect_failure chain_broken scripts/check_floorplan.tcl '^FAIL chain ' \
  -- TARGETS=$targets MUTATION=$cases/corr_lane_chain_broken.tcl

if [[ $failed -gt 0 ]]; then
  echo "check_cases: $failed cases did not fail as expected"
  exit 1
fi
echo "check_cases: every case failed as expected"
