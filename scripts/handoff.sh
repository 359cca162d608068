#!/usr/bin/env bash
# ============================================================================
# handoff.sh   Hand-off views of both levels
# ============================================================================
#
# Usage: scripts/handoff.sh
# Reads the final databases of bf_tile and bf_top and writes their views to
# build/handoff/LEVEL. Builds nothing of the flow.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${BUILD:-$root/build}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${HANDOFF_CPUS:-12-14}
threads=${HANDOFF_THREADS:-3}
python=${PYTHON_EXE:-python3}

fail() {
    echo "HANDOFF FAIL: $*"
    exit 1
}

need() {
    for file in "$@"; do
        [ -s "$file" ] || fail "$file not found"
    done
}

for tool in openroad taskset sha256sum git "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"

# ============================================================================
# Inputs
# ============================================================================

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
tile_views=$build/flow/bf_tile/views
buffer=RM_IHPSG13_2P_256x16_c2_bm_bist
table=RM_IHPSG13_1P_256x64_c2_bm_bist

corners="slow typ fast"
declare -A cell_lib=(
    [slow]=sg13g2_stdcell_slow_1p08V_125C.lib
    [typ]=sg13g2_stdcell_typ_1p20V_25C.lib
    [fast]=sg13g2_stdcell_fast_1p32V_m40C.lib
)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A signoff_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

for level in bf_tile bf_top; do
    work=$build/flow/$level
    results=$work/results/ihp-sg13g2/$level/base
    need "$work/final.odb" "$work/final.gds" "$work/final.v" \
         "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" \
         "flow/$level/func.sdc" "flow/$level/shift.sdc"
    for kind in odb gds v; do
        cmp -s "$work/final.$kind" "$results/6_final.$kind" \
            || fail "$work/final.$kind differs from the flow's 6_final.$kind"
    done

    # A database of an earlier stage newer than the final one means that the
    # flow has run again since, or is running now.
    later=$(find "$results" -name '[1-5]_*.odb' -newer "$results/6_final.odb" | head -1)
    [ -z "$later" ] || fail "$later is newer than the final database of $level"
done
need "$tile_views/bf_tile.lef" flow/lib/views.tcl
for corner in $corners; do
    need "$platform/lib/${cell_lib[$corner]}" "$tile_views/bf_tile_$corner.lib" \
         "$tile_views/bf_tile_${corner}_clock.txt" \
         "$sram_dir/lib/${buffer}_${sram_corner[$corner]}.lib" \
         "$sram_dir/lib/${table}_${sram_corner[$corner]}.lib"
    for level in bf_tile bf_top; do
        need "$build/signoff/$level/parasitics/${signoff_corner[$corner]}.spef"
    done
done
need scripts/handoff_sdc.tcl scripts/handoff_timing.sh scripts/handoff_timing.tcl

# The top is built around the tile's views, so a set written after the
# top's database is not the one the top was built with.
for view in "$tile_views"/bf_tile.lef "$tile_views"/bf_tile_*.lib; do
    [ "$(stat -c %Y "$view")" -le "$(stat -c %Y "$build/flow/bf_top/final.odb")" ] \
        || fail "$view is newer than build/flow/bf_top/final.odb, so the top was built around an earlier set"
done

# Commit of the checkout
commit=$(git rev-parse HEAD 2>/dev/null) || fail "no git commit"
if [ -n "$(git status --porcelain)" ]; then
    commit=$commit-dirty
fi

# ============================================================================
# Steps
# ============================================================================

handoff=$build/handoff
logs=$handoff/logs
rm -rf "$handoff"
mkdir -p "$logs"
start=$SECONDS
times=$logs/times.txt
: > "$times"

# $1 level, $2 step, $3 log name, then NAME=VALUE settings of the step
session() {
    local level=$1 step=$2
    local log=$logs/$1.$3
    shift 3
    local begin=$SECONDS
    local script=$root/scripts/handoff.tcl
    [ "$step" != sdc ] || script=$root/scripts/handoff_sdc.tcl
    mkdir -p "$handoff/work/$level"
    if ! env -C "$handoff/work/$level" "$@" HANDOFF_STEP=$step HANDOFF_BLOCK=$level \
        HANDOFF_DB="$build/flow/$level/final.odb" HANDOFF_OUT="$handoff/$level" \
        PROJECT_ROOT="$root" taskset -c "$cpus" \
        openroad -no_init -exit -threads "$threads" "$script" > "$log.log" 2>&1; then
        tail -5 "$log.log"
        fail "$step of $level stopped, see $log.log"
    fi
    if grep -qE '^(HANDOFF FAIL|\[ERROR)' "$log.log"; then
        grep -E '^(HANDOFF FAIL|\[ERROR)' "$log.log"
        fail "$step of $level, see $log.log"
    fi
    printf '%-8s %-18s %4d s\n' "$level" "${log##*/$level.}" $((SECONDS - begin)) >> "$times"
}

# $1 GDS, $2 top cell, then CELL:INSTANCES of the top cell, then an optional
# GDS whose top cell must equal the cell of that name
check_gds() {
    "$python" - "$@" <<'EOF'
import sys
import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
expected = [entry.split(":") for entry in sys.argv[3:] if ":" in entry]
reference = [entry for entry in sys.argv[3:] if ":" not in entry]

def stop(text):
    print(f"HANDOFF FAIL: {text}")
    sys.exit(1)

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    stop(f"{path} has top cells {tops}, not {top_name}")
top = layout.cell(top_name)

def shapes(layout, cell):
    members = [cell.cell_index()] + list(cell.called_cells())
    return sum(layout.cell(index).shapes(layer).size()
               for index in members for layer in layout.layer_indexes())

def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

print(f"GDS {top_name}: {shapes(layout, top)} shapes, {layout.cells()} cells")
for name, count in expected:
    cell = layout.cell(name)
    if cell is None:
        stop(f"{path} has no cell {name}")
    instances = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    content = shapes(layout, cell)
    print(f"GDS {name}: {instances} instances, {content} shapes, {cell.dbbox()}")
    if instances != int(count):
        stop(f"{path} places {name} {instances} times, not {count}")
    if content < 100:
        stop(f"{path} holds {name} with {content} shapes only")

for other in reference:
    source = db.Layout()
    source.read(other)
    block = source.top_cells()[0]
    merged = layout.cell(block.name)
    figures = [(own_shapes(source, block), str(block.dbbox())),
               (own_shapes(layout, merged), str(merged.dbbox()))]
    if figures[0] != figures[1]:
        stop(f"{block.name} in {path} is not the one of {other}: {figures}")
    print(f"GDS {block.name}: equal to {other} ({figures[0][0]} shapes)")
EOF
}

# Sign-off's parasitics of each corner, copied only where its report covers
# this database. A file newer than the report belongs to a later run that
# did not finish.
signed_off_parasitics() {
    local level=$1 report=$build/signoff/$1/report.json
    local database=$build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb
    need "$report"
    "$python" - "$report" "build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb" \
        "$(sha256sum < "$database" | cut -d' ' -f1)" <<'EOF' || fail "parasitics of $level"
import json
import sys
report = json.load(open(sys.argv[1]))
signed = report.get("inputs", {}).get(sys.argv[2])
if signed != sys.argv[3]:
    print(f"HANDOFF FAIL: {sys.argv[1]} is not of this database ({sys.argv[2]} {signed}, now {sys.argv[3]})")
    sys.exit(1)
EOF
    for corner in $corners; do
        local spef=$build/signoff/$level/parasitics/${signoff_corner[$corner]}.spef
        [ "$(stat -c %Y "$spef")" -le "$(stat -c %Y "$report")" ] \
            || fail "$spef is newer than $report"
        grep -m1 -q "^\*DESIGN \"$level\"" "$spef" || fail "$spef is not of $level"
        cp "$spef" "$handoff/$level/${level}_$corner.spef"
    done
}

# ============================================================================
# bf_tile
# ============================================================================

tile=$handoff/bf_tile
mkdir -p "$tile"

begin=$SECONDS
check_gds "$build/flow/bf_tile/final.gds" bf_tile | tee "$logs/bf_tile.gds.log" \
    || fail "GDS of bf_tile, see $logs/bf_tile.gds.log"
cp "$build/flow/bf_tile/final.gds" "$tile/bf_tile.gds"
printf '%-8s %-18s %4d s\n' bf_tile "gds check" $((SECONDS - begin)) >> "$times"

cp "$tile_views/bf_tile.lef" "$tile/bf_tile.lef"
for corner in $corners; do
    cp "$tile_views/bf_tile_$corner.lib" "$tile/bf_tile_$corner.lib"
done
cp "$build/flow/bf_tile/final.v" "$tile/bf_tile.v"
session bf_tile netlist netlist
signed_off_parasitics bf_tile

# ============================================================================
# bf_top
# ============================================================================

top=$handoff/bf_top
mkdir -p "$top"

begin=$SECONDS
check_gds "$build/flow/bf_top/final.gds" bf_top bf_tile:4 $buffer:8 $table:2 \
    "$build/flow/bf_tile/final.gds" | tee "$logs/bf_top.gds.log" \
    || fail "GDS of bf_top, see $logs/bf_top.gds.log"
cp "$build/flow/bf_top/final.gds" "$top/bf_top.gds"
printf '%-8s %-18s %4d s\n' bf_top "gds check" $((SECONDS - begin)) >> "$times"

session bf_top lef lef

# Leakage of one tile at each corner, from its final database, since the
# tile's timing model carries none. The top's models add it for each tile.
for corner in $corners; do
    session bf_tile leakage "leakage_$corner" HANDOFF_CORNER=$corner \
        HANDOFF_LIBS="$platform/lib/${cell_lib[$corner]}"
done
export HANDOFF_TILE_LEAKAGE=$handoff/work/bf_tile

# One corner per session, since with several corners loaded every model
# gets the slow clock-to-output.
for corner in $corners; do
    session bf_top liberty "liberty_$corner" HANDOFF_CORNER=$corner \
        HANDOFF_LIBS="$sram_dir/lib/${buffer}_${sram_corner[$corner]}.lib $sram_dir/lib/${table}_${sram_corner[$corner]}.lib $tile_views/bf_tile_$corner.lib"
done

cp "$build/flow/bf_top/final.v" "$top/bf_top.v"
session bf_top netlist netlist
signed_off_parasitics bf_top

# Scan chain lists, the tile's first, since the top's list refers to it
for level in bf_tile bf_top; do
    begin=$SECONDS
    BUILD=$build CHAINS_CPUS=$cpus bash "$root/scripts/scan_chains.sh" $level "$handoff/$level" \
        > "$logs/$level.scan_chains.log" 2>&1 \
        || { tail -3 "$logs/$level.scan_chains.log"; fail "scan chains of $level, see $logs/$level.scan_chains.log"; }
    printf '%-8s %-18s %4d s\n' $level "scan chains" $((SECONDS - begin)) >> "$times"
done

# Spare cells
for level in bf_tile bf_top; do
    begin=$SECONDS
    if ! env -C "$handoff/work/$level" SPARE_DB="$build/flow/$level/final.odb" \
        SPARE_OUT="$handoff/$level/${level}_spares.txt" SPARE_COMMIT="$commit" \
        taskset -c "$cpus" openroad -no_init -exit "$root/scripts/spare_list.tcl" \
        > "$logs/$level.spares.log" 2>&1 || grep -q '^HANDOFF FAIL' "$logs/$level.spares.log"; then
        tail -3 "$logs/$level.spares.log"
        fail "spare list of $level, see $logs/$level.spares.log"
    fi
    printf '%-8s %-18s %4d s\n' $level "spare list" $((SECONDS - begin)) >> "$times"
done

# ============================================================================
# Constraints
# ============================================================================

# One SDC per mode and corner, each with the reference pins that sign-off's
# session of that corner resolves from the final database
for level in bf_tile bf_top; do
    sha256=$(sha256sum < "$build/flow/$level/final.odb" | cut -d' ' -f1)
    for mode in func shift; do
        for corner in $corners; do
            libs="$platform/lib/${cell_lib[$corner]} $sram_dir/lib/${buffer}_${sram_corner[$corner]}.lib $sram_dir/lib/${table}_${sram_corner[$corner]}.lib"
            [ "$level" = bf_tile ] || libs="$libs $tile_views/bf_tile_$corner.lib"
            session "$level" sdc "sdc_${mode}_$corner" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
                HANDOFF_LIBS="$libs" HANDOFF_SPEF="$handoff/$level/${level}_$corner.spef" \
                HANDOFF_COMMIT="$commit" HANDOFF_DB_SHA256=$sha256
            grep '^reference ' "$logs/$level.sdc_${mode}_$corner.log" | sed "s/^/$level /" \
                || fail "no reference pin in $logs/$level.sdc_${mode}_$corner.log"
        done
    done
done

# ============================================================================
# Timing from the hand-off files
# ============================================================================

begin=$SECONDS
BUILD=$build HANDOFF_CPUS=$cpus HANDOFF_THREADS=$threads HANDOFF_TIMING_WORK=$logs/timing \
    bash scripts/handoff_timing.sh "$handoff" "$build/signoff" | tee "$logs/timing.log" \
    || fail "the hand-off SDCs do not time as the project's, see $logs/timing.log"
printf '%-8s %-18s %4d s\n' both "timing check" $((SECONDS - begin)) >> "$times"

# ============================================================================
# Manifests
# ============================================================================

# Age of a file against another, for views that may predate their database
newer() {
    [ "$(stat -c %Y "$1")" -ge "$(stat -c %Y "$2")" ]
}

# Sign-off verdict of a level, where its report covers this database
verdict() {
    local level=$1 report=$build/signoff/$1/report.json
    local database=$build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb
    if [ ! -f "$report" ]; then
        echo "no sign-off report"
        return
    fi
    "$python" - "$report" "build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb" \
        "$(sha256sum < "$database" | cut -d' ' -f1)" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
if report.get("inputs", {}).get(sys.argv[2]) == sys.argv[3]:
    print(f"SIGNOFF {report['verdict']} on this database")
else:
    print(f"no sign-off report of this database ({sys.argv[1]} is of another)")
EOF
}

# Estimates of the tile's timing models
tile_models() {
    local insertion
    insertion=$(sed -n 's/^insertion_ns //p' "$tile_views/bf_tile_slow_clock.txt")
    if [ -z "$insertion" ]; then
        fail "no insertion_ns in $tile_views/bf_tile_slow_clock.txt"
    fi
    if awk -v value="$insertion" 'BEGIN { exit !(value > 0) }'; then
        echo "  bf_tile_*.lib are from the routed tile, extracted, clock propagated."
    else
        echo "  ESTIMATE: bf_tile_*.lib are from the placed tile, with estimated wires and an ideal clock."
    fi
    if ! newer "$tile_views/bf_tile_slow.lib" "$build/flow/bf_tile/final.odb"; then
        echo "  ESTIMATE: bf_tile_*.lib and bf_tile.lef are older than build/flow/bf_tile/final.odb."
    fi
    model_extraction "$tile_views" bf_tile
    echo "  The timing models hold the interface arcs only, with no path inside the tile."
}

# Capacitance unit of the extraction that flow/lib/views.tcl timed each
# corner with, where it kept one
model_extraction() {
    local folder=$1 block=$2 units=""
    for corner in $corners; do
        [ -f "$folder/${block}_$corner.spef" ] || continue
        units="$units $corner $(sed -n 's/^\*C_UNIT //p' "$folder/${block}_$corner.spef")"
    done
    if [ -n "$units" ]; then
        echo "  ${block}_*.lib: kit's default rules, capacitance unit per corner:$units."
    else
        echo "  ${block}_*.lib: kit's default rules, one extraction at every corner."
    fi
}

manifest() {
    local level=$1 folder=$handoff/$1
    {
        echo "Morondava-BF hand-off views of $level"
        echo "Written by scripts/handoff.sh (make handoff). Not committed."
        echo
        printf '%-10s %s\n' commit "$commit"
        printf '%-10s %s\n' database "build/flow/$level/final.odb"
        printf '%-10s %s\n' sha256 "$(sha256sum < "$build/flow/$level/final.odb" | cut -d' ' -f1)"
        printf '%-10s %s\n' saved "$(date -u -r "$build/flow/$level/final.odb" '+%Y-%m-%d %H:%M UTC')"
        printf '%-10s %s\n' sign-off "$(verdict "$level")"
        echo
        echo "Files"
        (cd "$folder" && for file in $(ls | grep -v '^manifest.txt$'); do
            printf '  %12d  %s  %s\n' "$(stat -c %s "$file")" "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
        done)
        echo
        echo "Parasitics"
        echo "  ${level}_CORNER.spef are sign-off's own, extracted with the kit's default rules"
        echo "  (IHP_rcx_patterns.rules) and copied from build/signoff/$level/parasitics."
        for corner in $corners; do
            printf '  %-22s capacitance unit %s, timed by sign-off at %s\n' "${level}_$corner.spef" \
                "$(sed -n 's/^\*C_UNIT //p' "$folder/${level}_$corner.spef")" "${signoff_corner[$corner]}"
        done
        echo
        echo "Constraints"
        echo "  ${level}_MODE_CORNER.sdc are flow/$level/MODE.sdc with each port budget's reference pin"
        echo "  as sign-off resolves it at that corner. They read with these files alone."
        echo "  ${level}_timing_check.txt times both SDCs from these files and gives sign-off's figures."
        echo
        echo "Test and changes"
        echo "  ${level}_scan_chains.txt lists every scan chain in shift order, ${level}_spares.txt every spare cell."
        echo
        echo "Estimates and limits"
        if [ "$level" = bf_tile ]; then
            tile_models
        else
            echo "  ESTIMATE: bf_top.lef, bf_top_*.lib and bf_top.v rest on the tile's abstract and"
            echo "  timing models (build/flow/bf_tile/views), so no path inside a tile is in the top's models."
            model_extraction "$handoff/work/bf_top/views" bf_top
            echo "  bf_top_*.lib: pin limits from the SDC's drivers and loads and the kit's limits at each port's cells,"
            echo "  cell_leakage_power (pW) with four tiles from bf_tile's final database:$(for corner in $corners; do printf ' %s %s' $corner "$(sed -n 's/^ *cell_leakage_power : \(.*\);$/\1/p' "$folder/bf_top_$corner.lib")"; done)."
            tile_models
            echo "  SRAM models are the kit's at slow, typical and fast. The fast SRAM model is at -55 C"
            echo "  and the fast cells at -40 C."
        fi
    } > "$folder/manifest.txt"
}

manifest bf_tile
manifest bf_top

# ============================================================================
# Summary
# ============================================================================

rm -rf "$handoff/work"
cat "$times"
for level in bf_tile bf_top; do
    echo "== $handoff/$level"
    sed -n '/^Files/,/^$/p' "$handoff/$level/manifest.txt" | sed '1d;$d' | awk '{printf "  %12s  %s\n", $1, $3}'
done
echo "handoff: both levels in $((SECONDS - start)) s, $handoff"
