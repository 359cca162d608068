# ============================================================================
# checks.mk   Scan shift, four-state, table port and tag checks
# ============================================================================

.PHONY: scan-shift-bf_tile scan-shift-bf_top scan-shift-bad four-state four-state-bad

SCAN_CUT_CHAIN ?= 2

# The top's chains run through the tile's, so the tile is traced first.
scan-shift-bf_tile: place-bf_tile
scan-shift-bf_top: place-bf_top scan-shift-bf_tile

scan-shift-bf_tile scan-shift-bf_top: scan-shift-%:
	@bash scripts/scan_shift.sh $*

# One scan input of the chain is tied high in a copy of the netlist. The
# target passes only when the simulation fails and names that chain.
scan-shift-bad: place-bf_tile
	@log=build/scan/bf_tile_bad.log
	mkdir -p build/scan
	if bash scripts/scan_shift.sh bf_tile $(SCAN_CUT_CHAIN) > $$log 2>&1; then
	    cat $$log
	    echo "scan-shift-bad: the shift passed with chain $(SCAN_CUT_CHAIN) cut"
	    exit 1
	fi
	grep -E '^FAIL chain $(SCAN_CUT_CHAIN):' $$log
	if grep -E '^FAIL chain ' $$log | grep -vq '^FAIL chain $(SCAN_CUT_CHAIN):'; then
	    echo "scan-shift-bad: a chain other than $(SCAN_CUT_CHAIN) failed"
	    exit 1
	fi
	echo "scan-shift-bad: the cut of chain $(SCAN_CUT_CHAIN) was reported"

four-state:
	@bash scripts/four_state.sh

# out_valid loses its reset in a copy of the collector. The target passes
# only when the simulation fails and names out_valid.
four-state-bad:
	@log=build/four_state/bad.log
	mkdir -p build/four_state
	if bash scripts/four_state.sh unreset_out_valid > $$log 2>&1; then
	    cat $$log
	    echo "four-state-bad: the simulation passed without the reset of out_valid"
	    exit 1
	fi
	grep -E '^FOUR STATE FAIL: .*out_valid' $$log
	echo "four-state-bad: the unknown out_valid was reported"

# ============================================================================
# Table port against the first table read of a line
# ============================================================================

.PHONY: table-meet table-meet-bad latency-tag-bad

CHECK_CPUS ?= 11

table-meet:
	@TABLE_MEET_CPUS=$(CHECK_CPUS) bash tb/table_meet.sh

# The monitor expects the bus access to win over an enabled line start. The
# target passes only when the acq run fails on that expectation.
table-meet-bad:
	@log=build/table_meet/bad.log
	mkdir -p build/table_meet
	if TABLE_MEET_CPUS=$(CHECK_CPUS) bash tb/table_meet.sh bus_first > $$log 2>&1; then
	    cat $$log
	    echo "table-meet-bad: the check passed with the bus expected first"
	    exit 1
	fi
	grep -E '^FAIL run test=acq: .*(was not performed|was acquired)' $$log
	echo "table-meet-bad: the wrong order was reported"

# The collector gives tiles 1 and 2 each other's tile number in a copy. The
# target passes only when the latency monitor reports wrong tags in every run.
latency-tag-bad:
	@log=build/latency/tag_bad.log
	mkdir -p build/latency
	if LATENCY_CPUS=$(CHECK_CPUS) bash scripts/latency.sh swapped_tag > $$log 2>&1; then
	    cat $$log
	    echo "latency-tag-bad: the check passed with swapped tags"
	    exit 1
	fi
	runs=$$(grep -E '^(PASS|FAIL) run ' $$log | cut -d: -f1 | sort -u | wc -l)
	tagged=$$(grep -cE '^FAIL run [^:]*: [0-9]+ sums with the tag of another subarray' $$log || true)
	if [ "$$runs" -eq 0 ] || [ "$$tagged" -ne "$$runs" ]; then
	    cat $$log
	    echo "latency-tag-bad: $$tagged of $$runs runs reported wrong tags"
	    exit 1
	fi
	echo "latency-tag-bad: wrong tags were reported in all $$runs runs"

# ============================================================================
# Layout pictures for the run records
# ============================================================================

.PHONY: picture-bf_tile picture-bf_top

picture-bf_tile picture-bf_top: picture-%:
	@echo 'read_db $$::env(DB)' > $(BUILD)/flow/$*/write_def.tcl
	echo 'write_def $$::env(OUT)' >> $(BUILD)/flow/$*/write_def.tcl
	DB=$(BUILD)/flow/$*/placed.odb OUT=$(BUILD)/flow/$*/placed.def \
	    openroad -no_init -exit $(BUILD)/flow/$*/write_def.tcl > $(BUILD)/flow/$*/write_def.log
	DEF=$(BUILD)/flow/$*/placed.def TILE_LEF=$(BUILD)/flow/bf_tile/views/bf_tile.lef \
	    PNG=$(ROOT)/runs/$*-place.png \
	    klayout -zz -r $(ROOT)/scripts/layout_picture.py
