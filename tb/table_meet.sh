#!/usr/bin/env bash
# ============================================================================
# table_meet.sh   Table port outcome under every bench run
# ============================================================================
#
# Usage: tb/table_meet.sh [bus_first]
# With bus_first the monitor expects a bus access to win over an enabled
# line start, and the acq run must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

order=${1:-}
cpus=${TABLE_MEET_CPUS:-11}
directory=build/table_meet
start=$SECONDS

fail() {
    echo "TABLE MEET FAIL: $*"
    exit 1
}

case "$order" in
    "") expect=enable ;;
    bus_first) expect=bus ;;
    *) fail "unknown order $order" ;;
esac

for tool in verilator python3 taskset timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $directory

# Runs of the design file
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bf_top.json"))["bench"]["plusargs"]))') \
    || fail "no bench runs in designs/bf_top.json"
printf '%s\n' "${runs[@]}" | grep -qx '+test=acq' || fail "designs/bf_top.json has no run +test=acq"
[ "$expect" = enable ] || runs=("+test=acq")

# Bench with the monitor on top
source tb/monitor_build.sh
monitor_sources $directory
monitor_build table_port_monitor $directory "$cpus" tb/table_port_monitor.sv

period=$(python3 -c 'import json; print(json.load(open("designs/bf_top.json"))["clocks"][0]["period_ns"])')
failures=0
for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log=$directory/${expect}_${name//=/_}.log
    read -ra arguments <<< "$run"
    if ! taskset -c "$cpus" timeout 300 $directory/obj/monitor "${arguments[@]}" +meet_expect=$expect \
            +period_ns=$period > "$log" 2>&1; then
        echo "FAIL run $name: the simulation stopped ($log)"
        failures=$((failures + 1))
        continue
    fi

    counts=$(sed -n 's/^TABLE MEET takes \([0-9]*\), meetings with the enable at 1: \([0-9]*\) reads, \([0-9]*\) writes; at 0: \([0-9]*\) reads, \([0-9]*\) writes$/\1 \2 \3 \4 \5/p' "$log")
    if [ -z "$counts" ]; then
        echo "FAIL run $name: no count line from the monitor ($log)"
        failures=$((failures + 1))
        continue
    fi
    read -r takes enabled_reads enabled_writes disabled_reads disabled_writes <<< "$counts"
    problems=()
    grep -q '^BENCH PASS' "$log" || problems+=("the bench did not pass")
    grep -q '^TABLE MEET PASS' "$log" || problems+=("$(grep -E '^TABLE MEET (ERROR|FAIL)' "$log" | head -3 | paste -sd ';' -)")
    if [ "$run" = "+test=acq" ]; then
        for count in $enabled_reads $enabled_writes $disabled_reads $disabled_writes; do
            [ "$count" -gt 0 ] || problems+=("a read or write met no line start with the enable at 1 and at 0")
        done
    fi
    if [ "${#problems[@]}" -gt 0 ]; then
        printf "FAIL run $name: %s\n" "${problems[@]}" | sort -u
        failures=$((failures + 1))
    else
        echo "PASS run $name: $takes table accesses taken; beside a line start $enabled_reads and $enabled_writes enabled, $disabled_reads and $disabled_writes disabled (reads and writes)"
    fi
done

# Verdict
[ "$failures" -eq 0 ] || fail "$failures of ${#runs[@]} runs failed"
echo "TABLE MEET PASS: ${#runs[@]} runs ($((SECONDS - start)) s)"
