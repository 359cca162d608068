# ============================================================================
# checks.mk   Scan shift, four-state, table port and tag checks
# ============================================================================

.PHONY: scan-shift-bf_tile scan-shift-bf_top scan-shift-bad scan-shift-cut-bad scan-shift-list-bad
.PHONY: four-state four-state-bad

SCAN_CUT_CHAIN   ?= 2
SCAN_SHORT_CHAIN ?= 1

# The shift reads the final databases and the chain lists of the hand-off
# where they are, and fails when either is missing, so that it never
# restarts the flow. The top's chains run through the tile's, so the tile's
# netlist is written first.
scan-shift-bf_top: scan-shift-bf_tile

scan-shift-bf_tile scan-shift-bf_top: scan-shift-%:
	@BUILD=$(BUILD) bash $(ROOT)/scripts/scan_shift.sh $*

scan-shift-bad: scan-shift-cut-bad scan-shift-list-bad

# One scan input of the chain is tied high in a copy of the netlist. The
# target passes only when the simulation fails and names that chain.
scan-shift-cut-bad:
	@log=$(BUILD)/scan/bf_tile_cut_bad.log
	mkdir -p $(BUILD)/scan
	if BUILD=$(BUILD) bash $(ROOT)/scripts/scan_shift.sh bf_tile cut $(SCAN_CUT_CHAIN) > $$log 2>&1; then
	    cat $$log
	    echo "scan-shift-cut-bad: the shift passed with chain $(SCAN_CUT_CHAIN) cut"
	    exit 1
	fi
	grep -E '^FAIL chain $(SCAN_CUT_CHAIN):' $$log
	if grep -E '^FAIL chain ' $$log | grep -vq '^FAIL chain $(SCAN_CUT_CHAIN):'; then
	    echo "scan-shift-cut-bad: a chain other than $(SCAN_CUT_CHAIN) failed"
	    exit 1
	fi
	echo "scan-shift-cut-bad: the cut of chain $(SCAN_CUT_CHAIN) was reported"

# One flop of the chain is left out of a copy of the tile's list. The
# target passes only when the simulation shifts that chain one cycle longer
# than the list and no other chain fails.
scan-shift-list-bad:
	@log=$(BUILD)/scan/bf_tile_list_bad.log
	mkdir -p $(BUILD)/scan
	if BUILD=$(BUILD) bash $(ROOT)/scripts/scan_shift.sh bf_tile short $(SCAN_SHORT_CHAIN) > $$log 2>&1; then
	    cat $$log
	    echo "scan-shift-list-bad: the shift passed a list without one flop of chain $(SCAN_SHORT_CHAIN)"
	    exit 1
	fi
	line=$$(grep -E '^FAIL chain $(SCAN_SHORT_CHAIN): shifted in [0-9]+ cycles' $$log) || { cat $$log; exit 1; }
	echo "$$line"
	shifted=$$(echo "$$line" | sed -E 's/.*shifted in ([0-9]+) cycles.*/\1/')
	listed=$$(echo "$$line" | sed -E 's/.*the list gives ([0-9]+) flops.*/\1/')
	if [ "$$shifted" -ne $$((listed + 1)) ]; then
	    echo "scan-shift-list-bad: chain $(SCAN_SHORT_CHAIN) shifted in $$shifted cycles against $$listed listed"
	    exit 1
	fi
	if grep -E '^FAIL chain ' $$log | grep -vq '^FAIL chain $(SCAN_SHORT_CHAIN):'; then
	    echo "scan-shift-list-bad: a chain other than $(SCAN_SHORT_CHAIN) failed"
	    exit 1
	fi
	echo "scan-shift-list-bad: the flop missing from chain $(SCAN_SHORT_CHAIN) was reported"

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
# Tie sharing and antenna diodes
# ============================================================================

.PHONY: check-ties-diodes-bf_tile check-ties-diodes-bf_top check-ties-diodes-bad

# A tie may drive up to the kit's fanout limit of 8 pins, none farther than
# TIE_DISTANCE from its output. The placement step groups pins within 30 um
# of a seed pin, so two pins of a group lie at most 60 um apart, and the
# tie stands at the group's median, inside the group's box. After the
# placement repair each tie goes back to its pins and stays FIRM.
TIE_DISTANCE ?= 60
STEPS_bf_tile := route
STEPS_bf_top  := route eco

check-ties-diodes-bf_tile check-ties-diodes-bf_top: check-ties-diodes-%:
	@test -f $(BUILD)/flow/$*/final.odb || { echo "check-ties-diodes-$*: no final database"; exit 1; }
	CHECK_DB=$(BUILD)/flow/$*/final.odb CHECK_RESULTS=$(call results,$*) \
	    CHECK_STEPS="$(STEPS_$*)" TIE_DISTANCE=$(TIE_DISTANCE) \
	    openroad -no_init -exit $(ROOT)/scripts/check_ties_diodes.tcl \
	    | tee $(BUILD)/flow/$*/check_ties_diodes.log
	grep -q '^PASS ties and diodes' $(BUILD)/flow/$*/check_ties_diodes.log

# Each bad input spoils the tile's final database in memory. The target
# passes only when the check fails with the expected message.
check-ties-diodes-bad:
	@for case in fanout:'drives [0-9]* pins, more than 8' distance:' um from ' \
	        diode:'diode bad_diode was placed by no recorded repair' moved_diode:'is now on .*, which no check named'; do
	    bad=$${case%%:*}
	    log=$(BUILD)/flow/bf_tile/check_ties_diodes_$$bad.log
	    if CHECK_DB=$(BUILD)/flow/bf_tile/final.odb CHECK_RESULTS=$(call results,bf_tile) \
	        CHECK_STEPS="$(STEPS_bf_tile)" TIE_DISTANCE=$(TIE_DISTANCE) CHECK_BAD=$$bad \
	        openroad -no_init -exit $(ROOT)/scripts/check_ties_diodes.tcl > $$log 2>&1; then
	        cat $$log
	        echo "check-ties-diodes-bad: the check passed with the $$bad fault"
	        exit 1
	    fi
	    grep -E "^FAIL .*$${case#*:}" $$log || { cat $$log; echo "check-ties-diodes-bad: $$bad not reported"; exit 1; }
	done
	echo "check-ties-diodes-bad: all four faults were reported"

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
