#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh   Scan shift simulation of a final netlist
# ============================================================================
#
# Usage: scripts/scan_shift.sh BLOCK [cut CHAIN | short CHAIN]
# The shifted length of every chain must equal the hand-off's chain list
# (make handoff). With cut, one scan input of the chain is tied high in a copy
# of the netlist; with short, one flop is left out of a copy of the list.
# Either must then fail on that chain.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${BUILD:-$root/build}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${SCAN_CPUS:-10-12}

usage="usage: scan_shift.sh BLOCK [cut CHAIN | short CHAIN]"
block=${1:?$usage}
fault=${2:-}
fault_chain=${3:-}
case "$fault" in
    "") ;;
    cut|short) [[ "$fault_chain" =~ ^[0-9]+$ ]] || { echo "$usage"; exit 2; } ;;
    *) echo "$usage"; exit 2 ;;
esac

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp python3 taskset sha256sum; do
    command -v $tool > /dev/null || fail "$tool not found"
done

database=$build/flow/$block/final.odb
list=$build/handoff/$block/${block}_scan_chains.txt
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
directory=$build/scan/$block${fault:+_$fault$fault_chain}
[ -f "$database" ] || fail "$database not found"
[ -f "$list" ] || fail "$list not found (make handoff)"
[ -f "$liberty" ] || fail "$liberty not found"
mkdir -p "$directory"
start=$SECONDS

# The list must come from this database.
sha=$(sha256sum < "$database" | cut -d' ' -f1)
listed=$(sed -n 's/^# sha256 *//p' "$list")
[ "$listed" = "$sha" ] || fail "$list is not of $database (sha256 ${listed:-missing})"

# Hardened blocks inside the level
sources=()
if [ "$block" = bf_top ]; then
    tile=$build/scan/bf_tile
    [ -f $tile/bf_tile.v ] && [ "$(cat $tile/database.sha256 2> /dev/null)" = \
        "$(sha256sum < "$build/flow/bf_tile/final.odb" | cut -d' ' -f1)" ] \
        || fail "no netlist of the final bf_tile in $tile, run its scan shift first"
    sources+=($tile/bf_tile.v)
    models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    for macro in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        [ -f $models/$macro.v ] || fail "$models/$macro.v not found"
        sources+=($models/$macro.v)
    done
fi

# List with one flop left out
# The flop nearest the chain's middle goes, the later positions move up by
# one and the chain's length drops by one, so that the list stays whole.
if [ "$fault" = short ]; then
    short=$directory/${block}_scan_chains_short$fault_chain.txt
    awk -v chain="$fault_chain" '
        $1 == "chain" { current = $2; if (current == chain) { middle = int(($5 + 1) / 2); $5 = $5 - 1 } }
        $1 == "flop" && current == chain && $2 == middle { dropped = $0; next }
        $1 == "flop" && current == chain && dropped != "" { $2 = $2 - 1 }
        $1 == "segment" && current == chain && dropped != "" { $2 = $2 - 1; $3 = $3 - 1 }
        { print }
        END { if (dropped == "") exit 1; print "dropped: " dropped > "/dev/stderr" }
    ' "$list" > "$short" || fail "chain $fault_chain has no flop of its own at its middle"
    list=$short
fi

# Netlist and chain view from the database and the list
rm -f "$directory"/*.v "$directory"/*.svh "$directory"/database.sha256
if ! SCAN_DB=$database SCAN_DIR=$directory SCAN_LIST=$list \
    SCAN_CUT=$([ "$fault" = cut ] && echo "$fault_chain" || true) \
    taskset -c "$cpus" openroad -no_init -exit scripts/scan_shift.tcl 2>&1 \
    | tee "$directory/view.log"; then
    fail "the chain view could not be written"
fi
grep -q '^FAIL' "$directory/view.log" && fail "the chain view could not be written"
[ -f "$directory/chains.svh" ] && [ -f "$directory/instance.svh" ] \
    || fail "no chain view written"

netlist=$directory/$block.v
if [ "$fault" = cut ]; then
    netlist=$directory/${block}_cut$fault_chain.v
fi
[ -f "$netlist" ] || fail "$netlist not written"

# Cell models
python3 scripts/liberty_models.py "$liberty" "$build/scan/cells.v" || fail "no cell models"

# Simulation
log=$directory/shift.log
rm -f "$directory/shift.vvp"
taskset -c "$cpus" iverilog -g2012 -s scan_shift -o "$directory/shift.vvp" -I "$directory" \
    -DFUNCTIONAL scripts/scan_shift.sv "$build/scan/cells.v" ${sources[@]+"${sources[@]}"} "$netlist" \
    || fail "the testbench did not compile"
taskset -c "$cpus" vvp -n "$directory/shift.vvp" | tee "$log" || fail "the simulation stopped"

# Verdict
chains=$(grep -c '^chain ' "$list")
reported=$(grep -cE '^(PASS|FAIL) chain ' "$log" || true)
[ "$reported" -eq "$chains" ] || fail "$reported of $chains chains reported"
grep -q '^SCAN SHIFT PASS' "$log" || fail "$(grep -E '^FAIL chain' "$log" | cut -d: -f1 | sed 's/^FAIL //' | paste -sd, -) wrong"
[ -n "$fault" ] || echo "$sha" > "$directory/database.sha256"
echo "scan shift of $block: $chains chains as listed, in $((SECONDS - start)) s"
