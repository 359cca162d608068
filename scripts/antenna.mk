# ============================================================================
# antenna.mk   Strict antenna check of the merged GDS
# ============================================================================

.PHONY: antenna-strict antenna-strict-bad

ANTENNA_CPUS ?= 13-14
PYTHON_EXE   ?= python3

# The tile's abstract carries no antenna values, so the flow's own check
# misses nets that cross the tile edge. This one reads the merged GDS.
antenna-strict:
	@taskset -c $(ANTENNA_CPUS) bash $(ROOT)/scripts/antenna_strict.sh \
	    $(call work,bf_top)/final.gds bf_top $(BUILD)/checks/antenna_strict

# Three gates on long wires: one unprotected on Metal3 (ratio 302), one on
# Metal2 (ratio 301) whose diode only Metal3 joins, and one on Metal1 at
# ratio 210. The target passes only when the check fails on the first two,
# names Ant.b_Metal2 for the gate that the kit's deck passes, and lets the
# third stand.
antenna-strict-bad:
	@output=$(BUILD)/checks/antenna_strict_bad
	mkdir -p $$output
	taskset -c $(ANTENNA_CPUS) $(PYTHON_EXE) $(ROOT)/tests/antenna/antenna_bad.py $$output/antenna_bad.gds
	if taskset -c $(ANTENNA_CPUS) bash $(ROOT)/scripts/antenna_strict.sh \
	    $$output/antenna_bad.gds antenna_bad $$output > $$output/check.log 2>&1; then
	    cat $$output/check.log
	    echo "antenna-strict-bad: the check passed gates on 300 um of bare metal"
	    exit 1
	fi
	grep -E '^ANTENNA STRICT FAIL: .*Ant\.b_Metal2 1 above the allowance' $$output/check.log
	grep -E '^Gates above the allowance: 2,' $$output/summary.txt
	if ! grep -qE '^Ant\.b_Metal1 +200 +1 +0 +210\.[0-9]+$$' $$output/summary.txt; then
	    cat $$output/summary.txt
	    echo "antenna-strict-bad: the gate at ratio 210 was not counted within the allowance"
	    exit 1
	fi
	echo "antenna-strict-bad: both unprotected gates were reported"
