#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : the project's test command
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

jobs=${JOBS:-8}
out=build/test
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "---- $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        echo "FAILED: $name"
        failed=$((failed + 1))
    fi
}

# ---- reference model ----
step "model self-checks" python3 model/test_model.py
step "generated cases are current" scripts/check_cases.sh "$out/cases"

# ---- sign-off: lock, design, bench, coverage, mutants ----
step "signoff lock,design,bench,coverage,mutants" \
    signoff run signoff/weevil_csre.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/function"

# ---- clock gates ----
step "register activity and gate duty bounds" make --no-print-directory activity-report NUM_CORES="$jobs"
step "every gate held open and closed" make --no-print-directory gate-faults NUM_CORES="$jobs"

# ---- reset pulses, reset crossings and WAIT_HELD ----
step "reset bench" scripts/reset_bench.sh
step "reset bench fails with mends undone" scripts/reset_bench_selftest.sh

# ---- four-state reset simulation ----
step "four-state reset simulation" scripts/xcheck.sh
step "four-state check fails on a bad input" scripts/xcheck.sh --selftest

# ---- wire RC fit ----
step "fit comparison fails on bad tables" make --no-print-directory rc-fit-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
