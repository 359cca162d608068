#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh   Scan shift simulation of a placed level
# ============================================================================
#
# Usage: scripts/scan_shift.sh BLOCK [CUT_CHAIN]
# With CUT_CHAIN the simulation runs on a copy of the netlist in which that
# chain is cut, and must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

block=${1:?usage: scan_shift.sh BLOCK [CUT_CHAIN]}
cut=${2:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${SCAN_CPUS:-10-12}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp python3 taskset; do
    command -v $tool > /dev/null || fail "$tool not found"
done

database=build/flow/$block/placed.odb
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
directory=build/scan/$block
[ -f "$database" ] || fail "$database not found"
[ -f "$liberty" ] || fail "$liberty not found"
mkdir -p "$directory"
start=$SECONDS

# Hardened blocks inside the level
segments=""
sources=()
if [ "$block" = bf_top ]; then
    tile=build/scan/bf_tile
    [ -f $tile/bf_tile.chains ] && [ -f $tile/bf_tile.v ] \
        || fail "run the scan shift of bf_tile first"
    segments=$tile/bf_tile.chains
    sources+=($tile/bf_tile.v)
    models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        [ -f $models/$macro.v ] || fail "$models/$macro.v not found"
        sources+=($models/$macro.v)
    done
fi

# Netlist and chains from the database
rm -f "$directory"/*.v "$directory"/*.svh "$directory"/*.chains
if ! SCAN_DB=$database SCAN_DIR=$directory SCAN_CUT=$cut SCAN_SEGMENTS=$segments \
    taskset -c "$cpus" openroad -no_init -exit scripts/scan_shift.tcl 2>&1 \
    | tee "$directory/trace.log"; then
    fail "chains could not be traced"
fi
grep -q '^FAIL' "$directory/trace.log" && fail "chains could not be traced"
[ -f "$directory/$block.chains" ] && [ -f "$directory/instance.svh" ] \
    || fail "the trace wrote no chains"

netlist=$directory/$block.v
if [ -n "$cut" ]; then
    netlist=$directory/${block}_cut$cut.v
fi
[ -f "$netlist" ] || fail "$netlist not written"

# Cell models
python3 scripts/liberty_models.py "$liberty" build/scan/cells.v || fail "no cell models"

# Simulation
log=$directory/shift${cut:+_cut$cut}.log
rm -f "$directory/shift.vvp"
taskset -c "$cpus" iverilog -g2012 -s scan_shift -o "$directory/shift.vvp" -I "$directory" \
    -DFUNCTIONAL scripts/scan_shift.sv build/scan/cells.v ${sources[@]+"${sources[@]}"} "$netlist" \
    || fail "the testbench did not compile"
taskset -c "$cpus" vvp -n "$directory/shift.vvp" | tee "$log" || fail "the simulation stopped"

# Verdict
chains=$(grep -c . "$directory/$block.chains")
chains=$((chains - 1))
reported=$(grep -cE '^(PASS|FAIL) chain ' "$log" || true)
[ "$reported" -eq "$chains" ] || fail "$reported of $chains chains reported"
grep -q '^SCAN SHIFT PASS' "$log" || fail "$(grep -E '^FAIL chain' "$log" | cut -d: -f1 | sed 's/^FAIL //' | paste -sd, -) wrong"
echo "scan shift of $block: $chains chains in $((SECONDS - start)) s"
