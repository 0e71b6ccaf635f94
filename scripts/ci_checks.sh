#!/usr/bin/env bash
# runs the landing checks in order and prints one summary line; any step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
        tail -n 3 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name (log $log_dir/$name.log)"
        tail -n 40 "$log_dir/$name.log"
    fi
}

must_fail() {
    ! "$@"
}

# model, and the vectors it writes
step model_tests python3 -m pytest -q tests

# four-state reset simulation
step four_state scripts/four_state_reset.sh

# sign-off on the sources
step lock signoff lock
step bank_bench signoff run ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} signoff/tpa_bank.toml --only lock,design,bench,coverage,mutants
step top_bench signoff run ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} signoff/jadraque_tpa.toml --only lock,design,bench,coverage,mutants

# partition through global placement
step bank_place make place-ci
step bank_early signoff run ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} signoff/tpa_bank.toml --early build/tpa_bank/3_1_global_place.odb
step bank_floorplan_check make check-placement-ci
step bank_floorplan_check_bad must_fail make check-placement-bad
step bank_scan_shift make scan-shift-ci
step bank_scan_shift_bad make scan-shift-bad

# top on its synthesized netlist
step top_synth make synth-top
step top_early signoff run ${SIGNOFF_JOBS:+-j $SIGNOFF_JOBS} signoff/jadraque_tpa.toml --early build/jadraque_tpa/1_synth.v

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
