# ============================================================================
# drc.mk   The kit's DRC deck on the merged top GDS
# ============================================================================

.PHONY: drc-flat drc-flat-bad drc-extra

DRC_FLAT_CPUS ?= 8-11
PYTHON_EXE    ?= python3
export DRC_FLAT_CPUS

# Sign-off's DRC of the top takes the tiles and the kit's SRAMs as black
# boxes. This one reads the merged GDS of the top.
drc-flat:
	@bash $(ROOT)/scripts/drc_flat.sh $(call work,bf_top)/final.gds bf_top $(BUILD)/checks/drc_flat

# The kit's extra rules on the merged top GDS, in the same way. They run
# once on a release candidate, in the background, and take over an hour.
drc-extra:
	@DRC_FLAT_DECK=extra DRC_FLAT_TIMEOUT=$${DRC_FLAT_TIMEOUT:-14400} \
	    bash $(ROOT)/scripts/drc_flat.sh $(call work,bf_top)/final.gds bf_top $(BUILD)/checks/drc_extra

# The kit's table SRAM alone must pass, its own markers listed and not
# counted; two sample buffer SRAMs abutted in N and FS, as the top places
# them up to release 1.2, must fail on the NWell and Metal2 spacing at their
# shared edge, and the same two 2.10 um apart, as from release 1.3, must
# pass (tests/drc/sram_cases.py).
drc-flat-bad:
	@output=$(BUILD)/checks/drc_flat_bad
	rm -rf $$output
	mkdir -p $$output
	$(PYTHON_EXE) $(ROOT)/tests/drc/sram_cases.py $$output/sram_single.gds $$output/sram_pair.gds \
	    $$output/sram_apart.gds
	if ! bash $(ROOT)/scripts/drc_flat.sh $$output/sram_single.gds sram_single $$output/single \
	    > $$output/single.log 2>&1; then
	    cat $$output/single.log
	    echo "drc-flat-bad: the check failed on the kit's table SRAM alone"
	    exit 1
	fi
	grep -E '^DRC FLAT PASS: .* \([1-9][0-9]* of the kit.s macros. own\)$$' $$output/single.log
	if bash $(ROOT)/scripts/drc_flat.sh $$output/sram_pair.gds sram_pair $$output/pair \
	    > $$output/pair.log 2>&1; then
	    cat $$output/pair.log
	    echo "drc-flat-bad: the check passed two SRAMs abutted in N and FS"
	    exit 1
	fi
	grep -E '^DRC FLAT FAIL: counted markers .*NW\.b [1-9]' $$output/pair.log
	grep -E '^M2\.b +[1-9][0-9]* +0 +RM_IHPSG13_' $$output/pair/summary.txt
	grep -E '^NW\.b +[1-9][0-9]* +0 +sram_pair$$' $$output/pair/summary.txt
	if ! bash $(ROOT)/scripts/drc_flat.sh $$output/sram_apart.gds sram_apart $$output/apart \
	    > $$output/apart.log 2>&1; then
	    cat $$output/apart.log
	    echo "drc-flat-bad: the check failed on the two SRAMs 2.10 um apart"
	    exit 1
	fi
	grep -E '^DRC FLAT PASS: ' $$output/apart.log
	echo "drc-flat-bad: the spacing at the abutted SRAMs was reported; the SRAMs apart and the table SRAM's own markers were not counted"
