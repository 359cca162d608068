#!/usr/bin/env bash
# ============================================================================
# correlation.sh   Flow against sign-off correlation of one level
# ============================================================================

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: correlation.sh LEVEL BUILD [OUTPUT]" >&2
    exit 2
fi
level=$1
build=$(realpath "$2")
output=${3:-/tmp/correlation}/$level
scripts=$(dirname "$(realpath "$0")")
root=$(dirname "$scripts")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${CORRELATION_CPUS:-8-11}

fail() {
    echo "correlation: $*" >&2
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

results=$build/flow/$level/results/ihp-sg13g2/$level/base
logs=$build/flow/$level/logs/ihp-sg13g2/$level/base
signoff=$build/signoff/$level
slow=$signoff/timing/func/slow_1p08V_125C
fast=$signoff/timing/func/fast_1p32V_m40C

for file in $results/5_1_grt.odb $results/5_1_grt.sdc $logs/5_1_grt.json \
            $signoff/report.json $signoff/layout/final.odb \
            $signoff/parasitics/slow_1p08V_125C.spef \
            $slow/sta.tcl $slow/sta.tsv $slow/effective.sdc $fast/sta.tsv; do
    [ -s "$file" ] || fail "missing $file"
done
[ -f "$root/flow/$level/config.mk" ] || fail "no level $level in $root/flow"

# ----------------------------------------------------------------------------
# Liberty of each view
# ----------------------------------------------------------------------------

# The flow's lists come from its own ORFS settings, with the top pointed
# at the tile views of this build.
orfs_value() {
    MAKEFLAGS= MAKELEVEL= make -s --no-print-directory -f "$flow_home/Makefile" \
        DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$output/orfs" \
        TILE_VIEWS="$build/flow/bf_tile/views" "print-$1" | sed -n "s/^$1: //p"
}
mkdir -p "$output"
slow_libs=$(orfs_value SLOW_LIB_FILES)
fast_libs=$(orfs_value FAST_LIB_FILES)
platform_dir=$(orfs_value PLATFORM_DIR)
layer_parasitics=$(orfs_value LAYER_PARASITICS_FILE)
top_layer=$(orfs_value MAX_ROUTING_LAYER)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] && [ -n "$platform_dir" ] && [ -n "$top_layer" ] ||
    fail "ORFS gave no Liberty lists or routing layers for $level"

# Sign-off names its libraries in its timing script. A path under the
# checkout it ran in is moved to this build.
signoff_root=$(sed -n 's/^set ::so::root "\(.*\)"$/\1/p' "$slow/sta.tcl")
signoff_libs=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$slow/sta.tcl" | tr -d '"' |
    sed "s#$signoff_root/build/#$build/#g")
[ -n "$signoff_root" ] && [ -n "$signoff_libs" ] || fail "cannot read the libraries of $slow/sta.tcl"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

cd "$output"
export CORRELATION_TOP_LAYER=$top_layer
CORRELATION_VIEW=flow CORRELATION_OUT="$output" \
    CORRELATION_ODB="$results/5_1_grt.odb" CORRELATION_SDC="$results/5_1_grt.sdc" \
    SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
    PLATFORM_DIR="$platform_dir" LAYER_PARASITICS_FILE="$layer_parasitics" \
    taskset -c "$cpus" openroad -no_init -exit -threads 4 "$scripts/correlation.tcl" \
    > "$output/flow.log" 2>&1 &
flow_job=$!
CORRELATION_VIEW=signoff CORRELATION_OUT="$output" \
    CORRELATION_ODB="$signoff/layout/final.odb" CORRELATION_SDC="$slow/effective.sdc" \
    CORRELATION_SPEF="$signoff/parasitics/slow_1p08V_125C.spef" CORRELATION_LIBS="$signoff_libs" \
    taskset -c "$cpus" openroad -no_init -exit -threads 4 "$scripts/correlation.tcl" \
    > "$output/signoff.log" 2>&1 &
signoff_job=$!

status=0
wait $flow_job || { echo "correlation: flow view failed, see $output/flow.log" >&2; status=1; }
wait $signoff_job || { echo "correlation: sign-off view failed, see $output/signoff.log" >&2; status=1; }
[ $status -eq 0 ] || exit 1

# OpenROAD exits with 0 after an error in a script read with -exit.
for view in flow signoff; do
    if grep -q '^\[ERROR\|^Error' "$output/$view.log"; then
        grep '^\[ERROR\|^Error' "$output/$view.log" >&2
        fail "$view view stopped on an error"
    fi
    [ -s "$output/worst_$view.tsv" ] || fail "$view view wrote no figures"
done

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

# A level with an ECO stage names what it changed in its log, and its
# extraction of the routed layout before the ECO splits the nets' growth.
eco=()
if [ -f "$logs/5_4_eco.log" ]; then
    [ -s "$results/5_4_eco_nominal.spef" ] || fail "missing $results/5_4_eco_nominal.spef"
    eco=(--eco-log "$logs/5_4_eco.log" --routed-spef "$results/5_4_eco_nominal.spef"
         --signoff-spef "$signoff/parasitics/slow_1p08V_125C.spef")
fi
python3 "$scripts/correlation.py" --level "$level" --output "$output" \
    --flow-metrics "$logs/5_1_grt.json" --report "$signoff/report.json" \
    --slow-table "$slow/sta.tsv" --fast-table "$fast/sta.tsv" --top-layer "$top_layer" "${eco[@]}" \
    ${CORRELATION_OTHER_RC:+--other-rc}
