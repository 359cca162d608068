#!/usr/bin/env bash
# ============================================================================
# latency.sh   Buffer read to output latency of bf_top
# ============================================================================
#
# Usage: scripts/latency.sh [late_output|swapped_tag]
# With late_output the tile sums pass six more registers in a copy of the
# collector, and with swapped_tag the collector gives the sums of tiles 1
# and 2 each other's tile number. The check must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fault=${1:-}
cpus=${LATENCY_CPUS:-11}
directory=build/latency/${fault:-rtl}
start=$SECONDS

fail() {
    echo "LATENCY FAIL: $*"
    exit 1
}

for tool in verilator python3 taskset timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$directory"
mkdir -p "$directory"

# RTL, SRAM models and the clock gate
source tb/monitor_build.sh
monitor_sources $directory

case "$fault" in
    "") ;;
    late_output)
        stages=$directory/late_stages.sv
        cat > $stages << 'EOF'

  logic [5:0][TILES-1:0]       late_valid;
  logic [5:0][TILES-1:0][31:0] late_iq;
  logic [5:0][TILES-1:0][1:0]  late_sub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[4:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_iq  <= {late_iq[4:0], sum_iq};
    late_sub <= {late_sub[4:0], sum_sub};
  end
EOF
        copy=$directory/bf_collector.sv
        sed -e 's/hop_valid <= sum_valid;/hop_valid <= late_valid[5];/' \
            -e 's/hop_iq  <= sum_iq;/hop_iq  <= late_iq[5];/' \
            -e 's/hop_sub <= sum_sub;/hop_sub <= late_sub[5];/' \
            -e "/^);\$/r $stages" rtl/bf_collector.sv > $copy
        [ "$(grep -c '<= late_[a-z]*\[5\];' $copy)" -eq 3 ] && [ "$(grep -c 'late_valid <= {' $copy)" -eq 1 ] \
            || fail "the transport registers were not found in rtl/bf_collector.sv"
        sources=("${sources[@]/#rtl\/bf_collector.sv/$copy}")
        echo "Fault: six more registers between the tile sums and the collector"
        ;;
    swapped_tag)
        copy=$directory/bf_collector.sv
        sed -e "s/{2'(tile), hop_sub\[tile\]}/{2'((tile == 1) ? 2 : (tile == 2) ? 1 : tile), hop_sub[tile]}/" \
            rtl/bf_collector.sv > $copy
        [ "$(grep -c "2'((tile == 1) ? 2 : (tile == 2) ? 1 : tile)" $copy)" -eq 1 ] \
            || fail "the tag merge was not found in rtl/bf_collector.sv"
        sources=("${sources[@]/#rtl\/bf_collector.sv/$copy}")
        echo "Fault: the sums of tiles 1 and 2 leave with each other's tile number"
        ;;
    *) fail "unknown fault $fault" ;;
esac

# Bench with the monitor on top
monitor_build latency_monitor $directory "$cpus" tb/latency_monitor.sv

# Runs of the bench that carry sums
runs=(
    "+test=workload"
    "+test=drops +seed=7"
    "+test=linestart"
    "+test=acq"
    "+test=rst_clk"
    "+test=rst_reg"
    "+test=rst_both +seed=3"
    "+test=saturate"
    "+test=carrier"
    "+test=testmode"
    "+test=period"
)
limit=13
period=$(python3 -c 'import json; print(json.load(open("designs/bf_top.json"))["clocks"][0]["period_ns"])')

failures=0
largest=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "${run//+/}" | tr ' ' ',')
    log=$directory/${name//=/_}.log
    read -ra arguments <<< "$run"
    if ! taskset -c "$cpus" timeout 300 $directory/obj/monitor "${arguments[@]}" +latency_limit=$limit +period_ns=$period > "$log" 2>&1; then
        echo "FAIL run $name: the simulation stopped ($log)"
        failures=$((failures + 1))
        continue
    fi

    counts=$(sed -n 's/^LATENCY reads \([0-9]*\), sums \([0-9]*\), matched \([0-9]*\), sums without a read \([0-9]*\), reads without a sum \([0-9]*\), wrong tag \([0-9]*\), lanes apart \([0-9]*\), cleared by reset [0-9]*$/\1 \2 \3 \4 \5 \6 \7/p' "$log")
    bench=$(sed -n 's/^sums expected [0-9]*, matched \([0-9]*\), cut .*/\1/p' "$log")
    if [ -z "$counts" ] || [ -z "$bench" ]; then
        echo "FAIL run $name: no count line from the monitor or the bench ($log)"
        failures=$((failures + 1))
        continue
    fi
    read -r reads sums matched unmatched lost mistagged apart <<< "$counts"
    worst=$(sed -n 's/^LATENCY largest \([0-9]*\) cycles .*/\1/p' "$log")

    if [ "$matched" -eq 0 ] || [ -z "$worst" ]; then
        echo "FAIL run $name: no sum was matched to its buffer read"
        failures=$((failures + 1))
        continue
    fi
    total=$((total + matched))
    largest=$((worst > largest ? worst : largest))
    problems=()
    [ "$matched" -eq "$sums" ] || problems+=("$matched of $sums sums matched, $unmatched without a read")
    [ "$matched" -ge "$bench" ] || problems+=("$matched sums matched, fewer than the $bench that the bench checked")
    [ "$lost" -eq 0 ] || problems+=("$lost reads of a last element without a sum")
    [ "$mistagged" -eq 0 ] || problems+=("$mistagged sums with the tag of another subarray than their read")
    [ "$apart" -eq 0 ] || problems+=("the lanes of a tile read apart $apart times")
    [ "$worst" -le "$limit" ] || problems+=("latency $worst cycles above the limit of $limit")
    grep -q '^BENCH PASS' "$log" || problems+=("the bench did not pass")
    grep -q '^LATENCY PASS' "$log" || problems+=("the monitor gave no pass")
    if [ "${#problems[@]}" -gt 0 ]; then
        for problem in "${problems[@]}"; do
            echo "FAIL run $name: $problem"
        done
        failures=$((failures + 1))
    else
        echo "PASS run $name: $matched sums, $reads reads, latency $worst cycles at most, limit $limit"
    fi
done

# Verdict
[ "$failures" -eq 0 ] || fail "$failures of ${#runs[@]} runs failed, largest latency $largest cycles"
echo "LATENCY PASS: largest $largest cycles over $total sums in ${#runs[@]} runs, limit $limit ($((SECONDS - start)) s)"
