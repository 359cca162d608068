#!/usr/bin/env bash
# ============================================================================
# ci.sh   Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# The sign-off verdict must be PASS, OPEN or PARTIAL, never FAIL or ERROR.
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Model and cases
export PYTHONDONTWRITEBYTECODE=1
step model_tests python3 -m pytest -q -p no:cacheprovider model
step cases_current make --no-print-directory cases-check

# Specification limits
step lock signoff lock

# Function at both levels, beside the flow on CPUs of their own
function_checks() {
    local status=0
    for level in bf_tile bf_top; do
        verdict build/ci/function_$level.log taskset -c 10-14 \
            signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/function_$level \
            > build/ci/function_$level.out 2>&1 || status=1
    done
    return $status
}
function_checks &
function_pid=$!

# Flow through global placement
step flow_tile make --no-print-directory ci-flow
step floorplan_check make --no-print-directory check-floorplan
step floorplan_check_fails make --no-print-directory check-floorplan-bad

# Scan shift through every tile chain and four-state reset check
step scan_shift make --no-print-directory scan-shift-bf_tile
step scan_shift_fails make --no-print-directory scan-shift-bad
step four_state make --no-print-directory four-state
step four_state_fails make --no-print-directory four-state-bad

# Constraints before routing
step early_tile verdict build/ci/early_tile.log make --no-print-directory early-bf_tile
step early_top verdict build/ci/early_top.log make --no-print-directory early-bf_top

# Function results
wait_function() {
    wait "$function_pid"
    local status=$?
    cat build/ci/function_bf_tile.log build/ci/function_bf_top.log
    return $status
}
step function wait_function

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
