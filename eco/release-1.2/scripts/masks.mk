# ============================================================================
# masks.mk   Layer XOR of the top GDS against its release
# ============================================================================

.PHONY: mask-compare mask-compare-bad

MASK_OLD     ?= $(START_FROM)/bf_top/final.gds
MASK_NEW     ?= $(call work,bf_top)/final.gds
MASK_TOP     ?= bf_top
MASK_TILE    ?= bf_tile
MASK_LAYERS  ?= $(ROOT)/flow/bf_tile/eco.layers
MASK_REPORT  ?= $(BUILD)/checks/mask_compare/report.txt
MASK_CPUS    ?= 11-14
MASK_THREADS ?= 4
MASK_TIMEOUT ?= 1800
PYTHON_EXE   ?= python3

mask_script = taskset -c $(MASK_CPUS) $(PYTHON_EXE) $(ROOT)/scripts/mask_compare.py

# $(call mask_compare,OLD,NEW,LAYERS,REPORT): the compare under a time limit
mask_compare = timeout $(MASK_TIMEOUT) $(mask_script) $(1) $(2) $(MASK_TOP) $(3) $(4) $(MASK_THREADS) \
    || { status=$$?; [ $$status -ne 124 ] || echo "FAIL stopped by the time limit of $(MASK_TIMEOUT) s"; exit $$status; }

# Every mask layer of the new top against the released one. Base layers and
# layers outside the ECO list must be unchanged.
mask-compare:
	@[ -n "$(MASK_OLD)" ] || { echo "FAIL MASK_OLD, the released GDS, is not set"; exit 1; }
	$(call mask_compare,$(MASK_OLD),$(MASK_NEW),$(MASK_LAYERS),$(MASK_REPORT))

# The new GDS is compared with copies of itself, each with one 1 um box
# added where its layer is empty, under a list of Metal1 to Metal4 and their
# vias. The target passes only when the Activ box and the TopMetal1 box in
# the top cell fail and each is the one layer named, and when a Metal2 box
# in the tile cell passes as a listed change.
mask-compare-bad:
	@output=$(BUILD)/checks/mask_compare_bad
	mkdir -p $$output
	printf '%s\n' Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 > $$output/eco.layers

	for fault in 'Activ:base' 'TopMetal1:not listed'; do
	    layer=$${fault%%:*}
	    $(mask_script) --add-box $(MASK_NEW) $(MASK_TOP) $$layer $$output/$$layer.gds
	    if ( $(call mask_compare,$(MASK_NEW),$$output/$$layer.gds,$$output/eco.layers,$$output/$$layer.txt) ) \
	        > $$output/$$layer.log 2>&1; then
	        cat $$output/$$layer.log
	        echo "mask-compare-bad: the compare passed the $$layer box in $(MASK_TOP)"
	        exit 1
	    fi
	    grep -xF "FAIL $$layer ($${fault#*:})" $$output/$$layer.log
	done

	$(mask_script) --add-box $(MASK_NEW) $(MASK_TILE) Metal2 $$output/Metal2.gds
	if ! ( $(call mask_compare,$(MASK_NEW),$$output/Metal2.gds,$$output/eco.layers,$$output/Metal2.txt) ) \
	    > $$output/Metal2.log 2>&1 || ! grep -qxF 'Changed layers: Metal2' $$output/Metal2.log; then
	    cat $$output/Metal2.log
	    echo "mask-compare-bad: a listed Metal2 change in $(MASK_TILE) was not passed as such"
	    exit 1
	fi
	echo "mask-compare-bad: the Activ and TopMetal1 boxes were reported, the Metal2 box passed"
