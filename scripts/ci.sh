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

# CPU sets
# The function checks take the last five CPUs, or the upper half of a small
# machine, and the flow the CPUs below them. On 15 CPUs this gives 10-14 for
# the function checks, 0-7 for the tile and 8-10 for the top.
cpu_count=$(nproc)
function_cores=$(( cpu_count >= 10 ? 5 : (cpu_count + 1) / 2 ))
function_first=$(( cpu_count - function_cores ))
function_cpus=$function_first-$(( cpu_count - 1 ))
tile_cores=$(( function_first > 8 ? 8 : function_first ))
tile_cores=$(( tile_cores > 0 ? tile_cores : 1 ))
top_last=$(( function_first < cpu_count - 1 ? function_first : cpu_count - 1 ))
top_first=$(( top_last >= 2 ? top_last - 2 : 0 ))
short_last=$(( function_first + 2 < cpu_count - 1 ? function_first + 2 : cpu_count - 1 ))

export CPUS_bf_tile=0-$(( tile_cores - 1 ))
export CORES_bf_tile=$tile_cores
export CPUS_bf_top=$top_first-$top_last
export CORES_bf_top=$(( top_last - top_first + 1 ))
export SCAN_CPUS=$function_first-$short_last
export FOUR_STATE_CPUS=$function_first-$short_last
echo "CPUs: $cpu_count, function $function_cpus, tile $CPUS_bf_tile, top $CPUS_bf_top, simulations $SCAN_CPUS"

# Model and cases
export PYTHONDONTWRITEBYTECODE=1
step model_tests python3 -m pytest -q -p no:cacheprovider model
step cases_current make --no-print-directory cases-check

# Specification limits
step lock signoff lock

# Function at both levels, beside the flow on CPUs of their own
function_checks() {
    local status=0
    for config in bf_tile bf_top; do
        verdict build/ci/function_$config.log taskset -c "$function_cpus" \
            signoff run signoff/$config.toml --only lock,design,bench,coverage,mutants -j "$function_cores" \
            --out $PWD/build/ci/function_$config > build/ci/function_$config.out 2>&1 || status=1
    done
    return $status
}
function_checks &
function_pid=$!

# Flow through global placement
step flow_tile make --no-print-directory ci-flow
step floorplan_check make --no-print-directory check-floorplan
step floorplan_check_fails make --no-print-directory check-floorplan-bad
step floorplan_spares_fails make --no-print-directory check-floorplan-spares-bad

# Four-state reset check. The scan shift needs the final databases and
# their chain lists, so it runs in make signoff only.
step four_state make --no-print-directory four-state
step four_state_fails make --no-print-directory four-state-bad

# Latency in the model's order and the table-port order of interface 4.2
step latency make --no-print-directory latency TARGET_CPUS="$SCAN_CPUS"
step latency_fails make --no-print-directory latency-bad TARGET_CPUS="$SCAN_CPUS"
step latency_tag_fails make --no-print-directory latency-tag-bad CHECK_CPUS="$SCAN_CPUS"
step table_meet make --no-print-directory table-meet CHECK_CPUS="$SCAN_CPUS"
step table_meet_fails make --no-print-directory table-meet-bad CHECK_CPUS="$SCAN_CPUS"

# Start DEFs of release 1.2
step start_defs make --no-print-directory start-bf_tile start-bf_top
step start_check_fails make --no-print-directory start-check-bad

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
