#!/usr/bin/env bash
# ============================================================================
# drc_flat.sh   The kit's DRC deck on a merged GDS, tiles and macros included
# ============================================================================
#
# Usage: scripts/drc_flat.sh GDS TOPCELL OUTDIR
#
# Sign-off's DRC of the top takes the tile and the kit's SRAMs as black
# boxes. This run reads the merged GDS, in which the tile's layout and the
# kit's SRAM layouts are placed, so that it also sees shapes of neighbouring
# blocks that come too near each other. The kit's main deck runs in deep
# (hierarchical) mode, first on each of the kit's SRAMs alone, then on the
# GDS; scripts/drc_flat.py counts every marker that the SRAMs alone don't
# give. DRC_FLAT_DECK=extra runs the kit's extra rules
# (rule_decks/sg13g2_maximal.drc) in the same way instead of the main deck.
set -euo pipefail

fail() {
    echo "DRC FLAT FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: drc_flat.sh GDS TOPCELL OUTDIR"
root=$(cd "$(dirname "$0")/.." && pwd)
gds=$(realpath -m "$1")
topcell=$2
output=$(realpath -m "$3")

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
python=${PYTHON_EXE:-python3}
cpus=${DRC_FLAT_CPUS:-8-11}
threads=${DRC_FLAT_THREADS:-4}
limit=${DRC_FLAT_TIMEOUT:-5400}

for tool in klayout "$python" taskset timeout grep; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$gds" ] || fail "$gds not found"
kind=${DRC_FLAT_DECK:-main}
case $kind in
    main)  deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
           deck_text="the kit's ihp-sg13g2.drc, tables main, deep mode" ;;
    extra) deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
           deck_text="the kit's extra rules, rule_decks/sg13g2_maximal.drc, deep mode" ;;
    *)     fail "DRC_FLAT_DECK is $kind, wanted main or extra" ;;
esac
[ -f "$deck" ] || fail "$deck not found"
rm -rf "$output"
mkdir -p "$output/alone"

# deck GDS TOPCELL REPORT LOG
deck() {
    local start=$SECONDS status
    set +e
    timeout "$limit" taskset -c "$cpus" klayout -b -r "$deck" \
        -rd input="$1" -rd topcell="$2" -rd report="$3" -rd log="$4.deck" \
        -rd run_mode=deep -rd threads="$threads" > "$4" 2>&1
    status=$?
    set -e
    echo "drc flat: $2 ended with $status after $((SECONDS - start)) s"
    [ "$status" -ne 124 ] || fail "KLayout stopped by the time limit of $limit s (log $4)"
    [ "$status" -eq 0 ] || fail "KLayout exited with $status (log $4)"
    if [ "$kind" = main ]; then
        grep -q "Loading database to memory is complete" "$4" || fail "$1 was not read (log $4)"
        grep -q "deep mode is enabled" "$4" || fail "the deck did not run in deep mode (log $4)"
        grep -q "FEOL enabled: true" "$4" || fail "the deck left out the front-end rules (log $4)"
        grep -q "BEOL enabled: true" "$4" || fail "the deck left out the back-end rules (log $4)"
        grep -q "KLayout DRC run for tables 'main' completed" "$4" || fail "the deck did not complete (log $4)"
    else
        grep -q "deep mode is enabled for sg13g2_maximal runset" "$4" || fail "the deck did not run in deep mode (log $4)"
        grep -q "Number of DRC errors for maximum rule set: [0-9]" "$4" || fail "the deck gave no marker count (log $4)"
        grep -q "KLayout DRC run for maximum ruleSet completed" "$4" || fail "the deck did not complete (log $4)"
    fi
    [ -s "$3" ] || fail "$3 not written"
}

echo "drc flat: $deck_text, $gds ($topcell) on CPUs $cpus, $threads threads, limit ${limit} s a run"
start=$SECONDS
macros=$("$python" "$root/scripts/drc_flat_macros.py" "$gds" "$output/alone") \
    || fail "the kit's macros in $gds were not found"
alone=()
for macro in $macros; do
    deck "$output/alone/$macro.gds" "${macro}_alone" "$output/alone/$macro.lyrdb" "$output/alone/$macro.log"
    alone+=(--alone "$output/alone/$macro.lyrdb")
done
deck "$gds" "$topcell" "$output/main.lyrdb" "$output/klayout.log"
seconds=$((SECONDS - start))

"$python" "$root/scripts/drc_flat.py" "$output/main.lyrdb" "$output/summary.txt" \
    --top "$topcell" "${alone[@]}" \
    --header "$(printf '%-16s %s' gds "$gds")" \
    --header "$(printf '%-16s %s' 'top cell' "$topcell")" \
    --header "$(printf '%-16s %s' deck "$deck_text")" \
    --header "$(printf '%-16s %s' 'kit macros' "${macros//$'\n'/ }")" \
    --header "$(printf '%-16s %s s on CPUs %s, %s threads' 'run time' "$seconds" "$cpus" "$threads")" \
    | tee "$output/result.txt"
grep -q '^DRC FLAT PASS' "$output/result.txt"
