#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh   Strict antenna check of a merged GDS
# ============================================================================
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
set -euo pipefail

fail() {
    echo "ANTENNA STRICT FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: antenna_strict.sh GDS TOPCELL OUTDIR"
root=$(cd "$(dirname "$0")/.." && pwd)
gds=$(realpath -m "$1")
topcell=$2
output=$(realpath -m "$3")

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${ANTENNA_CPUS:-13-14}
threads=${ANTENNA_THREADS:-2}
limit=${ANTENNA_TIMEOUT:-5400}
allowance=${ANTENNA_ALLOWANCE:-220}

for tool in klayout python3 taskset timeout sed grep; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$gds" ] || fail "$gds not found"
mkdir -p "$output"
rm -f "$output"/{strict.drc,antenna.lyrdb,klayout.log,summary.txt,result.txt}

# ============================================================================
# Strict deck
# ============================================================================

# The kit's deck takes a gate as protected when a diode is anywhere on its
# net. The copy counts a layer's area whenever no diode is joined at or below
# that layer, because a diode that only a higher metal joins is not there yet
# while the lower metals are etched. Every gate is then held to the limits
# without a diode (Ant.b, Ant.d).
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc not found"
deck=$output/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck"

# Each edit must have matched, or the copy quietly checks something else.
grep -qF "put('has_diode', 0)" "$deck" || fail "diode flag not cleared in the deck copy"
grep -qF '{ "d" => diode, var =>' "$deck" || fail "diode not added to the layer ratios in the deck copy"
grep -qF "area(d) > 0.16 ? 0 : area(#{var})" "$deck" || fail "layer ratio not gated by the diode in the deck copy"
grep -qxF "script_dir = '$decks'" "$deck" || fail "rule values not pointed at the kit in the deck copy"

# ============================================================================
# KLayout run
# ============================================================================

report=$output/antenna.lyrdb
log=$output/klayout.log
echo "antenna strict: $gds ($topcell) on CPUs $cpus, limit ${limit} s"
start=$SECONDS
set +e
timeout "$limit" taskset -c "$cpus" klayout -b -r "$deck" \
    -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd threads="$threads" \
    > "$log" 2>&1
status=$?
set -e
seconds=$((SECONDS - start))
echo "antenna strict: KLayout ended with $status after $seconds s"

[ "$status" -ne 124 ] || fail "KLayout stopped by the time limit of $limit s (log $log)"
[ "$status" -eq 0 ] || fail "KLayout exited with $status (log $log)"
grep -q "Executing rule Ant.i" "$log" || fail "the deck did not reach its last rule (log $log)"
grep -q "Total no. of polygons in the design is [1-9]" "$log" || fail "no polygons read from $gds (log $log)"
[ -s "$report" ] || fail "$report not written"

# ============================================================================
# Summary
# ============================================================================

python3 "$root/scripts/antenna_strict.py" "$report" "$output/summary.txt" \
    --allowance "$allowance" \
    --header "$(printf '%-16s %s' gds "$gds")" \
    --header "$(printf '%-16s %s' 'top cell' "$topcell")" \
    --header "$(printf '%-16s %s' deck 'copy of the kit antenna deck, diodes counted per layer')" \
    --header "$(printf '%-16s %s s on CPUs %s, %s threads' 'run time' "$seconds" "$cpus" "$threads")" \
    | tee "$output/result.txt"
grep -q '^ANTENNA STRICT PASS' "$output/result.txt"
