# ============================================================================
# targets.mk   Latency and outline checks of the top
# ============================================================================

.PHONY: latency latency-bad check-floorplan-top check-floorplan-top-bad check-floorplan-top-spacing-bad check-floorplan-top-pins-bad

TARGET_CPUS ?= 11

# ============================================================================
# Latency
# ============================================================================

latency:
	@LATENCY_CPUS=$(TARGET_CPUS) taskset -c $(TARGET_CPUS) bash scripts/latency.sh

# Six registers are added to the sum path in a copy of the collector. The
# target passes only when every run fails on the latency limit.
latency-bad:
	@log=$(BUILD)/latency/bad.log
	mkdir -p $(BUILD)/latency
	if LATENCY_CPUS=$(TARGET_CPUS) taskset -c $(TARGET_CPUS) bash scripts/latency.sh late_output > $$log 2>&1; then
	    cat $$log
	    echo "latency-bad: the check passed six extra output registers"
	    exit 1
	fi
	runs=$$(grep -E '^(PASS|FAIL) run ' $$log | cut -d: -f1 | sort -u | wc -l)
	late=$$(grep -cE '^FAIL run [^:]*: latency [0-9]+ cycles above the limit of [0-9]+$$' $$log || true)
	grep -E '^FAIL run [^:]*: latency ' $$log
	if [ "$$runs" -eq 0 ] || [ "$$late" -ne "$$runs" ]; then
	    cat $$log
	    echo "latency-bad: $$late of $$runs runs failed on the latency limit"
	    exit 1
	fi
	echo "latency-bad: the extra latency was reported in all $$runs runs"

# ============================================================================
# Outline and channels of the top
# ============================================================================

# $(call check_floorplan_top,FAULT): the floorplan check on the placed top
check_floorplan_top = test -f $(call work,bf_top)/$(FLOORPLAN_DB) \
    || { echo "FAIL database: $(call work,bf_top)/$(FLOORPLAN_DB) not found"; exit 1; }; \
    CHECK_ROOT=$(ROOT) CHECK_BLOCK=bf_top CHECK_DB=$(call work,bf_top)/$(FLOORPLAN_DB) CHECK_FAULT=$(1) \
    taskset -c $(TARGET_CPUS) openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

check-floorplan-top:
	@$(call check_floorplan_top,)

# u_tile1 is moved 5 um east in memory. The target passes only when the
# check fails and names the widened channel.
check-floorplan-top-bad:
	@log=$(BUILD)/floorplan_top/bad.log
	mkdir -p $(BUILD)/floorplan_top
	if ( $(call check_floorplan_top,tile_east) ) > $$log 2>&1; then
	    cat $$log
	    echo "check-floorplan-top-bad: the check passed with u_tile1 moved 5 um east"
	    exit 1
	fi
	grep -E '^FAIL channels: u_tile0 to u_tile1 ' $$log
	echo "check-floorplan-top-bad: the wide channel was reported"

# adc_valid is moved one track east in memory. The target passes only when
# the check fails and names that pin.
check-floorplan-top-pins-bad:
	@log=$(BUILD)/floorplan_top/pins_bad.log
	mkdir -p $(BUILD)/floorplan_top
	if ( $(call check_floorplan_top,pin_moved) ) > $$log 2>&1; then
	    cat $$log
	    echo "check-floorplan-top-pins-bad: the check passed a moved pin"
	    exit 1
	fi
	grep -E '^  adc_valid differs from start/bf_top.def.gz' $$log
	grep -E '^FAIL pins: 1 signal pins differ' $$log
	echo "check-floorplan-top-pins-bad: the moved pin was reported"

# The upper sample buffer of the west pair is moved down onto the lower one
# in memory. The target passes only when the check fails and names the
# pair at 0 um.
check-floorplan-top-spacing-bad:
	@log=$(BUILD)/floorplan_top/spacing_bad.log
	mkdir -p $(BUILD)/floorplan_top
	if ( $(call check_floorplan_top,abutted_pair) ) > $$log 2>&1; then
	    cat $$log
	    echo "check-floorplan-top-spacing-bad: the check passed an abutted pair"
	    exit 1
	fi
	grep -E '^  .*g_lane.* to .*g_lane.*: 0.000 um' $$log
	grep -E '^FAIL macro_spacing: ' $$log
	echo "check-floorplan-top-spacing-bad: the abutted pair was reported"

# ============================================================================
# Supply feed points
# ============================================================================

.PHONY: power-sources

# The sign-off feed points follow the grids of both levels, so they are
# written again whenever a floorplan changes. The target reads the
# floorplans that exist and builds none, since building the top's would
# remake the tile's views from whichever stage VIEWS_FROM names.
power-sources:
	@mkdir -p $(BUILD)/power
	for level in bf_tile:Metal5 bf_top:TopMetal1; do
	    test -f $(call results,$${level%%:*})/2_floorplan.odb \
	        || { echo "FAIL power-sources: no floorplan of $${level%%:*}"; exit 1; }
	    STRAPS_DB=$(call results,$${level%%:*})/2_floorplan.odb STRAPS_LAYER=$${level##*:} \
	        STRAPS_OUT=$(BUILD)/power/$${level%%:*}.straps \
	        taskset -c $(TARGET_CPUS) openroad -no_init -exit $(ROOT)/scripts/supply_straps.tcl
	done
	python3 scripts/power_sources.py $(BUILD)/power/bf_top.straps $(BUILD)/power/bf_tile.straps signoff
