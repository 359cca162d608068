# ============================================================================
# handoff.mk   Hand-off views of both levels
# ============================================================================

.PHONY: handoff handoff-timing-bad spare-list-bad liberty-limits-bad scan-chains-bad

HANDOFF_CPUS    ?= 12-14
HANDOFF_THREADS ?= 3

# The final databases are read where the flow left them. The target builds
# no stage, so that it never restarts the flow, and fails when a view's
# source is missing.
handoff:
	@BUILD=$(BUILD) HANDOFF_CPUS=$(HANDOFF_CPUS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    bash $(ROOT)/scripts/handoff.sh

# A copy of the tile's functional SDC of the slow corner loses the hold
# budget of the feed word and rst_n, whose removal check is the tile's worst
# hold path. The target passes only when the check fails and names both the
# hold slack and the lost constraint.
handoff-timing-bad:
	@log=$(BUILD)/checks/handoff_timing_bad.log
	mkdir -p $(BUILD)/checks
	if BUILD=$(BUILD) HANDOFF_CPUS=$(HANDOFF_CPUS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_TIMING_FAULT=budget HANDOFF_TIMING_SESSIONS=bf_tile/func/slow \
	    HANDOFF_TIMING_OUT=$(BUILD)/checks/handoff_timing_bad \
	    bash $(ROOT)/scripts/handoff_timing.sh > $$log 2>&1; then
	    cat $$log
	    echo "handoff-timing-bad: the check passed without the hold budget of the feed inputs"
	    exit 1
	fi
	grep -E '^FAULT budget: ' $$log
	grep -E '^FAIL bf_tile func slow hold: ' $$log
	grep -E '^FAIL bf_tile func slow constraints: not in the hand-off SDC: set_input_delay ' $$log
	echo "handoff-timing-bad: the lost budget was reported"

# One spare NAND2 input leaves its tie in memory. The target passes only when
# the spare list fails and names that pin.
spare-list-bad:
	@log=$(BUILD)/checks/spare_list_bad.log
	mkdir -p $(BUILD)/checks
	if SPARE_FAULT=open_input SPARE_DB=$(BUILD)/flow/bf_tile/final.odb \
	    SPARE_OUT=$(BUILD)/checks/spare_list_bad.txt SPARE_COMMIT=none \
	    taskset -c $(HANDOFF_CPUS) openroad -no_init -exit $(ROOT)/scripts/spare_list.tcl > $$log 2>&1 \
	    && ! grep -q '^HANDOFF FAIL' $$log; then
	    cat $$log
	    echo "spare-list-bad: the list passed a spare input off its tie"
	    exit 1
	fi
	grep -E '^HANDOFF FAIL: spare_00_nand2_1_0/A is open' $$log
	echo "spare-list-bad: the open input was reported"

# The top's constraints ask in memory for a max_transition of 5 ps at
# adc_valid and a max_capacitance of 5 fF at out_valid. The target passes
# only when the pin limits of the slow model fail on exactly those two pins.
liberty-limits-bad:
	@log=$(BUILD)/checks/liberty_limits_bad.log
	mkdir -p $(BUILD)/checks
	if BUILD=$(BUILD) LIMITS_CPUS=$(HANDOFF_CPUS) LIMITS_THREADS=$(HANDOFF_THREADS) LIBERTY_LIMITS_FAULT=tight \
	    bash $(ROOT)/scripts/liberty_limits.sh slow $(BUILD)/checks/liberty_limits_bad > $$log 2>&1; then
	    cat $$log
	    echo "liberty-limits-bad: the limits passed a 5 ps max_transition and a 5 fF max_capacitance"
	    exit 1
	fi
	grep -E '^FAULT tight: ' $$log || { cat $$log; exit 1; }
	grep -E '^HANDOFF FAIL: liberty limits of bf_top at slow: ' $$log
	grep -E '^  adc_valid: max_transition 0\.0050 ns is below the [0-9.]+ ns of the constraints. driver$$' $$log
	grep -E '^  out_valid: max_capacitance 0\.0050 pF is below the set_load of 0\.0200 pF$$' $$log
	pins=$$(grep -cE '^  [^ ]+: max_(transition|capacitance) ' $$log || true)
	if [ "$$pins" -ne 2 ]; then
	    cat $$log
	    echo "liberty-limits-bad: $$pins pins failed, not 2"
	    exit 1
	fi
	echo "liberty-limits-bad: both pins were reported"

# One flop of the tile leaves its chain in memory, and its neighbours are
# joined around it. The target passes only when the list fails on that flop
# and writes no list.
scan-chains-bad:
	@log=$(BUILD)/checks/scan_chains_bad.log
	output=$(BUILD)/checks/scan_chains_bad
	mkdir -p $(BUILD)/checks
	if BUILD=$(BUILD) CHAINS_CPUS=$(HANDOFF_CPUS) CHAINS_FAULT=outside \
	    bash $(ROOT)/scripts/scan_chains.sh bf_tile $$output > $$log 2>&1; then
	    cat $$log
	    echo "scan-chains-bad: the list passed a flop outside every chain"
	    exit 1
	fi
	grep -E '^FAULT outside: ' $$log || { cat $$log; exit 1; }
	flop=$$(sed -n 's/^FAULT outside: \([^ ]*\) taken out, .*/\1/p' $$log)
	if [ -z "$$flop" ] || [ -e $$output/bf_tile_scan_chains.txt ]; then
	    cat $$log
	    echo "scan-chains-bad: no flop was taken out, or a list was written"
	    exit 1
	fi
	grep -E '^SCAN CHAINS FAIL: scan flop ' $$log | grep -F "scan flop $$flop ("
	echo "scan-chains-bad: $$flop outside every chain was reported"
