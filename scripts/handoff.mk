# ============================================================================
# handoff.mk   Hand-off views of both levels
# ============================================================================

.PHONY: handoff handoff-timing-bad spare-list-bad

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
