#!/usr/bin/env bash
# ============================================================================
# m2c1_run.sh   The kit's extra rules on one test layout
# ============================================================================
set -euo pipefail

gds=$1
topcell=$2
mode=$3
output=$4
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
mkdir -p "$output"

klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$output/report.lyrdb" \
    -rd log="$output/deck.log" -rd run_mode="$mode" -rd threads=2 > "$output/klayout.log" 2>&1
grep -c '<category>.M2.c1.</category>' "$output/report.lyrdb" || true
