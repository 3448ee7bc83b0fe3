#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/hsb/4_place.odb
passed=0
failed=0
results=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    results+=("PASS $name")
  else
    failed=$((failed + 1))
    results+=("FAIL $name")
  fi
}

skip() {
  failed=$((failed + 1))
  results+=("FAIL $1 (not run: $2)")
  echo "=== $1: not run, $2"
}

# The floorplan check must fail on a copy with a pin off its edge, a cell in the
# notch and a wire on M8 across the notch.
floorplan_fault() {
  local damaged=build/floorplan_fault/4_place.odb
  local log=build/floorplan_fault/check.log
  mkdir -p build/floorplan_fault
  FLOORPLAN_ODB="$placed" DAMAGED_ODB="$damaged" openroad -exit -no_init tests/faults/damage_floorplan.tcl > /dev/null || return 1
  if FLOORPLAN_ODB="$damaged" openroad -exit -no_init scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "the floorplan check passed a damaged database"
    return 1
  fi
  grep -q "FAIL pin_sides: .*dm_valid" "$log" && grep -q "FAIL notch_cells" "$log" \
    && grep -q "FAIL notch_wires: .*dm_valid" "$log" && grep -q "FAIL signal_layers: .*dm_valid" "$log"
}

# The power window of the sign-off configuration must be the one that the
# workload run gives now.
power_window() {
  local found configured
  found=$(bash scripts/hit_window.sh | sed -n 's/^\(from_ns\|to_ns\) = \([0-9]*\)$/\2/p' | paste -sd' ') || return 1
  configured=$(python3 -c 'import tomllib; power = tomllib.load(open("signoff/hsb.toml", "rb"))["power"]; print(power["from_ns"], power["to_ns"])') || return 1
  echo "window of the run: ${found:-none}; configured: $configured"
  [ -n "$found" ] && [ "$found" = "$configured" ]
}

# FUNCTION AND FLOW TO GLOBAL PLACEMENT
# The mutants take minutes, so the function checks run beside the flow.
mkdir -p build/ci
signoff run signoff/hsb.toml --only lock,design,bench,mutants,coverage -j 6 > build/ci/function.log 2>&1 &
function_job=$!
step place make place
echo "=== function: signoff run signoff/hsb.toml --only lock,design,bench,mutants,coverage"
if wait $function_job; then
  passed=$((passed + 1))
  results+=("PASS function")
else
  failed=$((failed + 1))
  results+=("FAIL function")
fi
cat build/ci/function.log

# OWN CHECKS OF THE RTL
# Each own check also runs once on a bad input, where it must fail.
expect_fail() {
  if "$@" > /dev/null 2>&1; then
    echo "passed on a bad input: $*"
    return 1
  fi
}
step clock_switch bash tests/clock_switch/run.sh
step clock_switch_fault expect_fail bash tests/clock_switch/run.sh --no-disable-wait
step cfg_reset bash tests/cfg_reset/run.sh
step cfg_reset_fault expect_fail bash tests/cfg_reset/run.sh --clear-words
step next_access bash tests/cfg_reset/next_access.sh
step next_access_fault expect_fail bash tests/cfg_reset/next_access.sh --clear-request
step next_rate bash tests/cfg_reset/next_rate.sh
step next_rate_fault expect_fail bash tests/cfg_reset/next_rate.sh --clear-rate-request
step fourstate bash scripts/fourstate.sh
step fourstate_fault expect_fail bash scripts/fourstate.sh -DFOURSTATE_SKIP_RESET
step walk_owner bash tests/walk_owner/prove.sh build/walk_owner
step rate_probe bash tb/rate_probe.sh
step rate_probe_fault bash tb/rate_probe.sh --self-test
step power_window power_window
step power_window_fault expect_fail env MARGIN_CYCLES=1100 bash scripts/hit_window.sh

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
if [ -f "$placed" ] && [[ " ${results[*]} " == *" PASS place "* ]]; then
  step early signoff run signoff/hsb.toml --early "$placed"
  step floorplan env FLOORPLAN_ODB="$placed" openroad -exit -no_init scripts/check_floorplan.tcl
  step floorplan_fault floorplan_fault
else
  skip early "no placed database"
  skip floorplan "no placed database"
  skip floorplan_fault "no placed database"
fi

# SPARE CELLS ON THE PLACED DATABASE
# The report must also fail on a copy with one spare moved and one removed.
spare_fault() {
  local damaged=build/spare_fault/4_place.odb
  mkdir -p build/spare_fault
  cp "$placed" "$damaged" || return 1
  SPARE_FAULT_DB="$damaged" openroad -exit -no_init tests/faults/spare_moved.tcl > /dev/null || return 1
  if SPARE_DB="$damaged" openroad -python -exit -no_splash -no_init scripts/spare_report.py > build/spare_fault/report.txt 2>&1; then
    echo "the spare report passed a damaged database"
    return 1
  fi
  grep -q "^FAIL moved: spare_c000_inv0" build/spare_fault/report.txt && grep -q "^FAIL removed: spare_c000_nand0" build/spare_fault/report.txt
}
if [ -f "$placed" ] && [[ " ${results[*]} " == *" PASS place "* ]]; then
  step spare_report env SPARE_DB="$placed" openroad -python -exit -no_splash -no_init scripts/spare_report.py
  step spare_report_fault spare_fault
else
  skip spare_report "no placed database"
  skip spare_report_fault "no placed database"
fi

printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
