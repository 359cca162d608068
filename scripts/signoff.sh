#!/usr/bin/env bash
# ============================================================================
# signoff.sh   Both levels to GDS, sign-off and the project's own checks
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

# Only SIGNOFF PASS counts as a pass here. The run goes on after a miss, so
# that every check of the pass is seen. SIGNOFF_RECORD=1 writes the main
# figures to runs/signoff.csv, which is then committed.
signed_off() {
    local level=$1
    mkdir -p build/signoff_logs
    taskset -c "${SIGNOFF_CPUS:-0-7}" signoff run signoff/$level.toml -j "${SIGNOFF_JOBS:-8}" \
        --out build/signoff/$level ${SIGNOFF_RECORD:+--record} 2>&1 | tee build/signoff_logs/$level.log
    tail -n 1 build/signoff_logs/$level.log | grep -q '^SIGNOFF PASS'
}

# The top is built around the routed tile's views in every step, also in
# the checks whose targets name an earlier stage of the top.
export VIEWS_FROM=final

make_step() {
    make --no-print-directory "$@"
}

summary() {
    echo "=== signoff: $passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
    [ "$failed" -eq 0 ]
}

# The start DEFs of release 1.2, which sign-off's [frozen] reads
step start_defs make_step start-bf_tile start-bf_top
step start_check_fails make_step start-check-bad

# Tile, its views from the routed database, then the top around them. The
# tile's sign-off runs on the upper CPUs while the top is built on the
# lower ones, and ends before the top's, which reads its report.
step tile_layout make_step views-bf_tile
mkdir -p build/signoff_logs
(
    SIGNOFF_CPUS=8-14 SIGNOFF_JOBS=6 signed_off bf_tile > build/signoff_logs/tile_step.out 2>&1
    echo $? > build/signoff_logs/tile_step.rc
) &
tile_signoff=$!
step top_layout make_step final-bf_top
wait $tile_signoff
step tile_signoff test "$(cat build/signoff_logs/tile_step.rc)" = 0
step top_signoff signed_off bf_top
step handoff make_step handoff
step handoff_timing_fails make_step handoff-timing-bad
step spare_list_fails make_step spare-list-bad
step liberty_limits_fails make_step liberty-limits-bad
step scan_chains_fails make_step scan-chains-bad

# Checks of the project's own
step flat_timing make_step flat-timing
step flat_timing_fails make_step flat-timing-bad
step scan_shift_tile make_step scan-shift-bf_tile
step scan_shift_top make_step scan-shift-bf_top
step scan_shift_fails make_step scan-shift-bad
step four_state make_step four-state
step four_state_fails make_step four-state-bad
step latency make_step latency
step latency_fails make_step latency-bad
step latency_tag_fails make_step latency-tag-bad
step table_meet make_step table-meet
step table_meet_fails make_step table-meet-bad
step antenna_strict make_step antenna-strict
step antenna_strict_fails make_step antenna-strict-bad
step drc_flat make_step drc-flat
step drc_flat_fails make_step drc-flat-bad
step power_groups_tile make_step power-groups-bf_tile
step power_groups_top make_step power-groups-bf_top
step power_groups_fails make_step power-groups-bad
step ties_diodes_tile make_step check-ties-diodes-bf_tile
step ties_diodes_top make_step check-ties-diodes-bf_top
step ties_diodes_fails make_step check-ties-diodes-bad
step floorplan_tile make_step check-floorplan
step floorplan_tile_fails make_step check-floorplan-bad
step floorplan_spares_fails make_step check-floorplan-spares-bad
step floorplan_top make_step check-floorplan-top
step floorplan_top_fails make_step check-floorplan-top-bad
step floorplan_spacing_fails make_step check-floorplan-top-spacing-bad
step floorplan_pins_fails make_step check-floorplan-top-pins-bad

summary
