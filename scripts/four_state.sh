#!/usr/bin/env bash
# ============================================================================
# four_state.sh   Four-state simulation of the top after reset
# ============================================================================
#
# Usage: scripts/four_state.sh [unreset_out_valid]
# With unreset_out_valid the collector's out_valid loses its reset in a copy
# of the RTL, and the simulation must then fail.
set -euo pipefail
cd "$(dirname "$0")/.."

fault=${1:-}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cpus=${FOUR_STATE_CPUS:-10-12}
directory=build/four_state
start=$SECONDS

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 taskset; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p $directory

# RTL in the order of the design file
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bf_top.json"))["files"]))') \
    || fail "no file list in designs/bf_top.json"
[ "${#sources[@]}" -gt 0 ] || fail "no file list in designs/bf_top.json"

case "$fault" in
    "") ;;
    unreset_out_valid)
        copy=$directory/bf_collector.sv
        grep -v "^ *out_valid <= 1'b0;" rtl/bf_collector.sv > $copy
        [ $(($(wc -l < rtl/bf_collector.sv) - $(wc -l < $copy))) -eq 1 ] \
            || fail "the reset of out_valid was not found in rtl/bf_collector.sv"
        sources=("${sources[@]/#rtl\/bf_collector.sv/$copy}")
        ;;
    *) fail "unknown fault $fault" ;;
esac

# SRAM models of the kit and the clock gate from the Liberty
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    [ -f $models/$model.v ] || fail "$models/$model.v not found"
    sources+=($models/$model.v)
done
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
python3 scripts/liberty_models.py "$liberty" $directory/clock_gate.v --cells sg13g2_slgcp_1 \
    || fail "no clock gate model"

# Simulation
log=$directory/four_state${fault:+_$fault}.log
rm -f $directory/four_state.vvp
taskset -c "$cpus" iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $directory/four_state.vvp \
    $directory/clock_gate.v "${sources[@]}" tests/four_state_tb.sv \
    || fail "the testbench did not compile"
taskset -c "$cpus" vvp -n $directory/four_state.vvp | tee "$log" || fail "the simulation stopped"

# Verdict
grep -q '^checked out_valid over 200 clk cycles' "$log" || fail "out_valid was not checked"
grep -q '^checked s_axi_.* over 200 reg_clk cycles' "$log" || fail "the AXI4-Lite outputs were not checked"
if ! grep -q '^FOUR STATE PASS' "$log"; then
    fail "$(grep -E '^FAIL ' "$log" | awk '{print $2}' | sort -u | paste -sd, -) unknown"
fi
echo "four-state simulation of bf_top in $((SECONDS - start)) s"
