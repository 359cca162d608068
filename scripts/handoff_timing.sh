#!/usr/bin/env bash
# ============================================================================
# handoff_timing.sh   Hand-off SDCs timed against the project's
# ============================================================================
#
# Usage: scripts/handoff_timing.sh [HANDOFF SIGNOFF]
# HANDOFF is the hand-off folder (default build/handoff) and SIGNOFF the
# sign-off output folder whose report.json gives the figures beside
# (default build/signoff).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=$(realpath -m "${BUILD:-$root/build}")
handoff=$(realpath -m "${1:-$build/handoff}")
signoff=$(realpath -m "${2:-$build/signoff}")
output=$(realpath -m "${HANDOFF_TIMING_OUT:-$handoff}")
sessions=${HANDOFF_TIMING_SESSIONS:-}
if [ -z "$sessions" ]; then
    for level in bf_tile bf_top; do
        for mode in func shift; do
            for corner in slow typ fast; do
                sessions="$sessions $level/$mode/$corner"
            done
        done
    done
fi
fault=${HANDOFF_TIMING_FAULT:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${HANDOFF_CPUS:-12-14}
threads=${HANDOFF_THREADS:-3}
python=${PYTHON_EXE:-python3}

# Both sessions read the same files with the same reference pins, so the
# timer computes the same numbers. The tolerance is one unit of the last
# printed digit (1 fs), which covers rounding in print only.
tolerance=0.000001

fail() {
    echo "HANDOFF TIMING FAIL: $*"
    exit 1
}

for tool in openroad taskset "$python"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# ============================================================================
# Inputs
# ============================================================================

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_dir=$kit/sg13g2_sram
buffer=RM_IHPSG13_2P_256x16_c2_bm_bist
table=RM_IHPSG13_1P_256x64_c2_bm_bist
declare -A cell_lib=(
    [slow]=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    [typ]=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    [fast]=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
declare -A signoff_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
kit_lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $sram_dir/lef/$buffer.lef $sram_dir/lef/$table.lef"

need() {
    for file in "$@"; do
        [ -s "$file" ] || fail "$file not found"
    done
}

need $kit_lefs
for session in $sessions; do
    IFS=/ read -r level mode corner <<< "$session"
    need "$handoff/$level/${level}_pg.v" "$handoff/$level/${level}_$corner.spef" \
         "$handoff/$level/${level}_${mode}_$corner.sdc" "flow/$level/$mode.sdc" \
         "$signoff/$level/report.json" "${cell_lib[$corner]}" \
         "$sram_dir/lib/${buffer}_${sram_corner[$corner]}.lib" \
         "$sram_dir/lib/${table}_${sram_corner[$corner]}.lib"
    if [ "$level" = bf_top ]; then
        need "$handoff/bf_tile/bf_tile.lef" "$handoff/bf_tile/bf_tile_$corner.lib"
    fi
done

work=$(realpath -m "${HANDOFF_TIMING_WORK:-$output/timing_work}")
rm -rf "$work"
mkdir -p "$work"

# ============================================================================
# Sessions
# ============================================================================

# $1 level, $2 mode, $3 corner, $4 project or handoff, $5 SDC
plain_session() {
    local level=$1 mode=$2 corner=$3 kind=$4 sdc=$5
    local folder=$work/${level}_${mode}_${corner}_$kind
    local lefs=$kit_lefs
    local libs="${cell_lib[$corner]} $sram_dir/lib/${buffer}_${sram_corner[$corner]}.lib $sram_dir/lib/${table}_${sram_corner[$corner]}.lib"
    if [ "$level" = bf_top ]; then
        lefs="$lefs $handoff/bf_tile/bf_tile.lef"
        libs="$libs $handoff/bf_tile/bf_tile_$corner.lib"
    fi
    mkdir -p "$folder"
    echo "$libs" > "$folder/libraries.txt"
    if ! env -C "$folder" HANDOFF_BLOCK=$level HANDOFF_VIEWS="$handoff/$level" \
        HANDOFF_LEFS="$lefs" HANDOFF_LIBS="$libs" HANDOFF_SDC="$sdc" \
        HANDOFF_SPEF="$handoff/$level/${level}_$corner.spef" \
        HANDOFF_CONSTRAINTS="$folder/constraints.sdc" HANDOFF_REPORTS="$folder" \
        PROJECT_ROOT="$root" taskset -c "$cpus" \
        openroad -no_init -exit -threads "$threads" "$root/scripts/handoff_timing.tcl" \
        > "$folder/session.log" 2>&1; then
        tail -5 "$folder/session.log"
        fail "$level $mode $corner with the $kind SDC stopped, see $folder/session.log"
    fi
    if grep -E '^\[(ERROR|WARNING)' "$folder/session.log"; then
        fail "$level $mode $corner with the $kind SDC, see $folder/session.log"
    fi
    for check in setup hold; do
        grep -qE "^SLACK $check -?[0-9]+\.[0-9]{6}$" "$folder/session.log" \
            || fail "no $check slack in $folder/session.log"
    done
}

# A copy of a hand-off SDC without the hold budget of the feed inputs
remove_budget() {
    local sdc=$1 copy=$2 line
    line=$(grep -n -m1 -E '^set_input_delay .* -min .*\$feed_inputs' "$sdc" | cut -d: -f1 || true)
    [ -n "$line" ] || fail "no hold budget of the feed inputs in $sdc"
    echo "FAULT budget: line $line of $(basename "$sdc") removed: $(sed -n "${line}p" "$sdc")"
    sed "${line}d" "$sdc" > "$copy"
}

for session in $sessions; do
    IFS=/ read -r level mode corner <<< "$session"
    sdc=$handoff/$level/${level}_${mode}_$corner.sdc
    if [ "$fault" = budget ]; then
        remove_budget "$sdc" "$work/$(basename "$sdc")"
        sdc=$work/$(basename "$sdc")
    fi
    begin=$SECONDS
    plain_session "$level" "$mode" "$corner" project "$root/flow/$level/$mode.sdc"
    plain_session "$level" "$mode" "$corner" handoff "$sdc"
    echo "timed $level $mode $corner in $((SECONDS - begin)) s"
done

# ============================================================================
# Comparison
# ============================================================================

"$python" - "$work" "$handoff" "$signoff" "$output" "$tolerance" $sessions <<'EOF'
import json
import pathlib
import re
import sys

work, handoff_folder, signoff, output = map(pathlib.Path, sys.argv[1:5])
tolerance = float(sys.argv[5])
sessions = [entry.split("/") for entry in sys.argv[6:]]
corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
failures = []

def slacks(folder):
    text = (folder / "session.log").read_text()
    return {check: float(value) for check, value in re.findall(r"^SLACK (setup|hold) (-?\d+\.\d+)$", text, re.M)}

def constraints(folder):
    return (folder / "constraints.sdc").read_text().splitlines()

reports = {}
rows = {}
for level, mode, corner in sessions:
    if level not in reports:
        reports[level] = json.loads((signoff / level / "report.json").read_text())
    figures = reports[level].get("figures", {})
    project = work / f"{level}_{mode}_{corner}_project"
    handoff = work / f"{level}_{mode}_{corner}_handoff"
    read = {"project": slacks(project), "handoff": slacks(handoff)}
    for check in ("setup", "hold"):
        key = f"{check}_slack_{mode}_{corner_names[corner]}_ns"
        if key not in figures:
            failures.append(f"{level}: no figure {key} in {signoff / level / 'report.json'}")
            continue
        project_slack = read["project"][check]
        handoff_slack = read["handoff"][check]
        signoff_slack = figures[key]
        if abs(handoff_slack - project_slack) > tolerance:
            failures.append(f"{level} {mode} {corner} {check}: hand-off SDC {handoff_slack:.6f} ns, "
                            f"project SDC {project_slack:.6f} ns")
        rows.setdefault(level, []).append((mode, corner, check, project_slack, handoff_slack, signoff_slack))

    # The constraints as the timer holds them, so that a budget off the
    # worst path is compared too
    ours, theirs = constraints(project), constraints(handoff)
    if ours != theirs:
        missing = [line for line in ours if line not in theirs]
        added = [line for line in theirs if line not in ours]
        for line in missing[:5]:
            failures.append(f"{level} {mode} {corner} constraints: not in the hand-off SDC: {line}")
        for line in added[:5]:
            failures.append(f"{level} {mode} {corner} constraints: only in the hand-off SDC: {line}")
        if not missing and not added:
            failures.append(f"{level} {mode} {corner} constraints: same lines in another order")

for level, entries in rows.items():
    lines = [
        f"Worst slack of {level} from its hand-off files, in ns",
        "",
        f"Written by scripts/handoff_timing.sh (make handoff) from {handoff_folder / level}.",
        f"Project SDC: flow/{level}/MODE.sdc. Hand-off SDC: {level}_MODE_CORNER.sdc.",
        f"Sign-off: figures of {signoff / level / 'report.json'}.",
        f"The two SDCs must agree within {tolerance:.6f} ns and read as the same constraints.",
        "",
        f"Each mode and corner is timed in an OpenROAD session of its own, from {level}_pg.v and",
        f"{level}_CORNER.spef (read before and after the SDC), with clocks propagated, on-chip",
        "variation with the SDC's 5% derates, and recovery, removal and clock gating checks,",
        "as sign-off times it. Liberty of each corner:",
    ]
    first_mode = {}
    for entry_level, mode, corner in sessions:
        if entry_level == level:
            first_mode.setdefault(corner, mode)
    for corner, mode in first_mode.items():
        names = (work / f"{level}_{mode}_{corner}_handoff" / "libraries.txt").read_text().split()
        lines.append(f"  {corner:<5} " + " ".join(pathlib.Path(name).name for name in names))
    lines += [
        "",
        f"{'Mode':<6} {'Corner':<6} {'Check':<6} {'Project SDC':>12} {'Hand-off SDC':>13} "
        f"{'Sign-off':>10} {'Hand-off - sign-off':>20}",
    ]
    for mode, corner, check, project_slack, handoff_slack, signoff_slack in entries:
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {project_slack:>12.6f} {handoff_slack:>13.6f} "
                     f"{signoff_slack:>10.6f} {handoff_slack - signoff_slack:>20.6f}")
    table = output / level / f"{level}_timing_check.txt"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"handoff timing: {len(sessions)} sessions agree within {tolerance:.6f} ns")
EOF
