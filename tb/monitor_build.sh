# ============================================================================
# monitor_build.sh   Testbench build under a monitor top
# ============================================================================

# Sourced by the monitor scripts, which define fail and run from the root.

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

# monitor_sources FOLDER: RTL of the design file, the kit's SRAM models and
# a clock gate model from the Liberty, in the array sources
monitor_sources() {
    local folder=$1
    local models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    local liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/bf_top.json"))["files"]))') \
        || fail "no file list in designs/bf_top.json"
    [ "${#sources[@]}" -gt 0 ] || fail "no file list in designs/bf_top.json"

    for model in RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f $models/$model.v ] || fail "$models/$model.v not found"
        sources+=($models/$model.v)
    done

    python3 scripts/liberty_models.py "$liberty" $folder/clock_gate.v --cells sg13g2_slgcp_1 \
        || fail "no clock gate model"
    sources=($folder/clock_gate.v "${sources[@]}")
}

# monitor_build TOP FOLDER CPUS FILE...: bf_tb and the files under TOP, as
# FOLDER/obj/monitor
# The C++ is compiled without optimization, which builds three times faster
# and still runs every case in a few seconds.
monitor_build() {
    local top=$1
    local folder=$2
    local cpus=$3
    shift 3

    taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --timescale 1ns/1ps --top-module $top -Mdir $folder/obj -o monitor \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -j 1 \
        "${sources[@]}" tb/bf_tb.sv "$@" \
        > $folder/build.log 2>&1 || fail "the bench did not build ($folder/build.log)"
}
