# ============================================================================
# Makefile   Flow, views and checks of Morondava-BF
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build
override BUILD := $(abspath $(BUILD))

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.ONESHELL:
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

BLOCKS := bf_tile bf_top

# ============================================================================
# Threads
# ============================================================================

# Every ORFS run has a fixed thread count and CPU set, so that it repeats
# exactly. The top is built after the tile, on the same eight CPUs; CI sets
# its own CPU sets to run both side by side.
CORES_bf_tile ?= 8
CPUS_bf_tile  ?= 0-7
CORES_bf_top  ?= 8
CPUS_bf_top   ?= 0-7

# ============================================================================
# Flow stages
# ============================================================================

work    = $(BUILD)/flow/$(1)
results = $(BUILD)/flow/$(1)/results/ihp-sg13g2/$(1)/base

# $(call orfs,BLOCK,TARGETS): ORFS targets in the block's work folder
orfs = ( cd $(call work,$(1)) && MAKEFLAGS= MAKELEVEL= taskset -c $(CPUS_$(1)) \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call work,$(1)) \
    NUM_CORES=$(CORES_$(1)) $(2) ) 2>&1 | tee -a $(call work,$(1))/make.log

# $(call orfs_value,BLOCK,VARIABLE): a variable as the block's ORFS run sees it
orfs_value = MAKEFLAGS= MAKELEVEL= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call work,$(1)) print-$(2) \
    | sed -n 's/^$(2): //p'

# $(call openroad,BLOCK,SCRIPT): a project script in an OpenROAD session
openroad = env -C $(call work,$(1)) BLOCK=$(1) PROJECT_ROOT=$(ROOT) taskset -c $(CPUS_$(1)) \
    openroad -no_init -exit -threads $(CORES_$(1)) $(2)

# $(call begin,STAGE[,SOURCE]) and $(call end,STAGE): a stage runs only when
# the hash of its inputs differs from its stamp. The hash covers the stamp of
# the stage before, so a change upstream reaches every later stage.
define begin
mkdir -p $(call work,$*)/stamps
hash=$$(tclsh $(ROOT)/flow/lib/stage_hash.tcl $(ROOT) $* $(1) $(2))
if [ "$$(cat $(call work,$*)/stamps/$(1) 2>/dev/null)" = "$$hash" ]; then
    echo "$(1)-$*: up to date ($$hash)"
    exit 0
fi
rm -f $(call work,$*)/stamps/$(1)
echo "$(1)-$*: running ($$hash)"
endef

define end
echo "$$hash" > $(call work,$*)/stamps/$(1)
endef

# $(call flow_checks,BLOCK,DATABASE): constraints of every mode, macros and
# supplies, each mode in a session of its own
define flow_checks
libs=$$($(call orfs_value,$(1),SLOW_LIB_FILES))
for mode in func shift; do
    CHECK_DB=$(2) CHECK_MODE=$$mode CHECK_LIBS="$$libs" \
        $(call openroad,$(1),$(ROOT)/flow/lib/flow_checks.tcl) \
        | tee $(call work,$(1))/checks_$(basename $(2))_$$mode.log
done
endef

stages = synth floorplan place cts route final views
$(foreach stage,$(stages),$(eval $(stage)_targets := $(addprefix $(stage)-,$(BLOCKS))))
.PHONY: $(foreach stage,$(stages),$($(stage)_targets))

# Synthesis, with the cell counts of the netlist
$(synth_targets): synth-%:
	@$(call begin,synth)
	$(call orfs,$*,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(call results,$*)/1_2_yosys.v $(call work,$*)/synth.v
	$(call openroad,$*,$(ROOT)/flow/lib/cell_count.tcl) | tee $(call work,$*)/synth_cells.txt
	$(call end,synth)

# The top is synthesized around the tile's abstract and timing views.
synth-bf_top: views-bf_tile

# Floorplan, scan flops and grid. The SDC is copied in ahead of it, so that a
# change of the constraints alone restarts here.
$(floorplan_targets): floorplan-%: synth-%
	@$(call begin,floorplan)
	cp $(ROOT)/flow/$*/func.sdc $(call results,$*)/1_synth.sdc
	$(call orfs,$*,do-floorplan)
	CELL_DB=2_floorplan.odb $(call openroad,$*,$(ROOT)/flow/lib/cell_count.tcl) | tee $(call work,$*)/floorplan_cells.txt
	$(call flow_checks,$*,2_floorplan.odb)
	$(call end,floorplan)

# Global placement, repair and legal placement
$(place_targets): place-%: floorplan-%
	@$(call begin,place)
	$(call orfs,$*,do-place do-3_6_place_repair_timing)
	cp $(call results,$*)/3_6_place_repair_timing.odb $(call work,$*)/placed.odb
	$(call flow_checks,$*,3_6_place_repair_timing.odb)
	$(call end,place)

# The clock tree starts from the repaired placement.
$(cts_targets): cts-%: place-%
	@$(call begin,cts)
	cp $(call results,$*)/3_6_place_repair_timing.odb $(call results,$*)/3_place.odb
	$(call orfs,$*,do-cts)
	$(call end,cts)

$(route_targets): route-%: cts-%
	@$(call begin,route)
	$(call orfs,$*,do-route)
	$(call end,route)

# ============================================================================
# Start DEFs of release 1.2
# ============================================================================

# Release 1.3 keeps the outline, pins and pin order of release 1.2 at both
# levels. Each level's final DEF of release 1.2 is committed in start/
# (gzip), with its sha256 in start/start.sha256. It is unpacked into
# BUILD/start/ and checked there; sign-off's [frozen] compares each level's
# layout with it, and the top's floorplan takes its signal pins from the
# committed file.
start_targets := $(addprefix start-,$(BLOCKS))
.PHONY: $(start_targets) start-check-bad

# start_check: a start file against the committed sha256
start_check = bash $(ROOT)/scripts/start_check.sh $(ROOT)/start/start.sha256

$(start_targets): start-%:
	@mkdir -p $(BUILD)/start
	gzip -dc $(ROOT)/start/$*.def.gz > $(BUILD)/start/$*.def
	$(start_check) $(BUILD)/start/$*.def

# One placement of a copy of the tile's start DEF is moved. The target
# passes only when the check fails and names that file.
start-check-bad: start-bf_tile
	@bad=$(BUILD)/start/bad
	mkdir -p $$bad
	sed '0,/( [0-9]* [0-9]* ) N ;/s//( 5 5 ) N ;/' $(BUILD)/start/bf_tile.def > $$bad/bf_tile.def
	if $(start_check) $$bad/bf_tile.def > $$bad/check.log 2>&1; then
	    cat $$bad/check.log
	    echo "start-check-bad: the check passed a changed start DEF"
	    exit 1
	fi
	grep -E '^START FAIL: bf_tile.def ' $$bad/check.log
	echo "start-check-bad: the changed start DEF was reported"

# ============================================================================
# Final stage
# ============================================================================

# A level's ECO stage (flow/BLOCK/eco.tcl) reads the routed database before
# fill and writes 5_route.odb, which the finish stage reads.
$(final_targets): final-%: route-%
	@$(call begin,final,rtl)
	if [ -f $(ROOT)/flow/$*/eco.tcl ]; then
	    $(call orfs,$*,run RUN_SCRIPT=$(ROOT)/flow/$*/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	fi
	$(call orfs,$*,do-finish do-gds)
	cp $(call results,$*)/6_final.odb $(call work,$*)/final.odb
	cp $(call results,$*)/6_final.gds $(call work,$*)/final.gds
	cp $(call results,$*)/6_final.v $(call work,$*)/final.v
	$(call end,final)


# ============================================================================
# Views for the top
# ============================================================================

# Abstract and timing views come from the placed tile until it is routed
# (VIEWS_FROM=final). Each corner is written in a session of its own, since
# with several corners loaded every view would get the slow clock-to-output.
VIEWS_FROM ?= place
VIEWS_DB_place := placed.odb
VIEWS_DB_final := final.odb

$(views_targets): views-%: $(VIEWS_FROM)-%
	@$(call begin,views,$(VIEWS_FROM))
	mkdir -p $(call work,$*)/views
	for corner in slow typ fast; do
	    VIEWS_DB=$(VIEWS_DB_$(VIEWS_FROM)) VIEWS_CORNER=$$corner \
	        $(call openroad,$*,$(ROOT)/flow/lib/views.tcl) | tee $(call work,$*)/views/$$corner.log
	done
	VIEWS_DB=$(VIEWS_DB_$(VIEWS_FROM)) VIEWS_CORNER=lef \
	    $(call openroad,$*,$(ROOT)/flow/lib/views.tcl) | tee $(call work,$*)/views/lef.log
	$(call end,views)

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci-flow check-floorplan check-floorplan-bad check-floorplan-spares-bad early-bf_tile early-bf_top

ci-flow: place-bf_tile
	@$(call check_floorplan,bf_tile)

FLOORPLAN_DB    := placed.odb
FLOORPLAN_CELLS := $(call work,bf_tile)/floorplan_cells.txt

# $(call check_floorplan,BLOCK): the floorplan check on a placed level
check_floorplan = CHECK_ROOT=$(ROOT) CHECK_BLOCK=$(1) \
    CHECK_DB=$(call work,$(1))/$(FLOORPLAN_DB) \
    CHECK_CELLS=$(FLOORPLAN_CELLS) CHECK_TIES=$(call results,$(1))/ties.txt \
    openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

check-floorplan:
	@$(call check_floorplan,bf_tile)

# A second pin of smp_a[0] is put on the south edge in memory. The target
# passes only when the check fails and names that rule.
check-floorplan-bad:
	@if CHECK_FAULT=pin_side $(call check_floorplan,bf_tile) > $(call work,bf_tile)/check_bad.log 2>&1; then
	    cat $(call work,bf_tile)/check_bad.log
	    echo "check-floorplan-bad: the check passed a pin on the wrong edge"
	    exit 1
	fi
	grep -E '^FAIL pins:' $(call work,bf_tile)/check_bad.log
	echo "check-floorplan-bad: the pin on the wrong edge was reported"

# A spare flop's clock pin is moved to its cluster's low tie in memory. The
# target passes only when the check fails and names that pin.
check-floorplan-spares-bad:
	@if CHECK_FAULT=spare_clock $(call check_floorplan,bf_tile) > $(call work,bf_tile)/check_spares_bad.log 2>&1; then
	    cat $(call work,bf_tile)/check_spares_bad.log
	    echo "check-floorplan-spares-bad: the check passed a spare flop without a clock"
	    exit 1
	fi
	grep -E '^  spare_00_sdfrbpq_1_0/CLK is not on a clock' $(call work,bf_tile)/check_spares_bad.log
	grep -E '^FAIL spares:' $(call work,bf_tile)/check_spares_bad.log
	echo "check-floorplan-spares-bad: the spare flop without a clock was reported"

early-bf_tile: place-bf_tile
	signoff run signoff/bf_tile.toml --early $(call work,bf_tile)/placed.odb

early-bf_top: synth-bf_top
	signoff run signoff/bf_top.toml --early $(call work,bf_top)/synth.v

# ============================================================================
# Cases and CI
# ============================================================================

.PHONY: cases cases-check ci signoff

# Both levels from the committed files to GDS, their whole sign-off runs
# and every check of the project's own; only SIGNOFF PASS at both levels
# and a pass of every check exit with 0.
signoff:
	@bash scripts/signoff.sh


cases:
	python3 tests/gen_cases.py

# The committed cases must equal the ones that the generator writes now.
cases-check: cases
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)"

ci:
	bash scripts/ci.sh

# Scan shift and four-state simulations
include $(ROOT)/checks.mk
include $(ROOT)/scripts/targets.mk
include $(ROOT)/scripts/flat_timing.mk
include $(ROOT)/scripts/handoff.mk
include $(ROOT)/scripts/antenna.mk
include $(ROOT)/scripts/drc.mk
include $(ROOT)/scripts/power_groups.mk

# ============================================================================
# Help
# ============================================================================

.PHONY: help
help:
	@echo "Stages per block (bf_tile, bf_top), each redone when its inputs change:"
	@echo "  synth-BLOCK floorplan-BLOCK place-BLOCK cts-BLOCK route-BLOCK final-BLOCK"
	@echo "  views-BLOCK [VIEWS_FROM=final]   LEF abstract and Liberty per corner"
	@echo "Checks:"
	@echo "  ci-flow check-floorplan check-floorplan-bad check-floorplan-spares-bad early-bf_tile early-bf_top"
	@echo "  check-floorplan-top check-floorplan-top-bad latency latency-bad"
	@echo "  flat-timing flat-timing-bad scan-shift-BLOCK scan-shift-bad four-state four-state-bad"
	@echo "  cases cases-check ci power-sources table-meet table-meet-bad latency-tag-bad"
	@echo "  antenna-strict antenna-strict-bad   antennas of the merged top GDS, diodes per layer"
	@echo "  drc-flat drc-flat-bad   the kit's DRC deck on the merged top GDS, tiles and SRAMs included"
	@echo "  signoff   both levels to GDS, both sign-off runs and every check above"
	@echo "  handoff   GDS, LEF, Liberty, netlists, SPEF, SDC, chain and spare lists in BUILD/handoff/"
	@echo "  handoff-timing-bad   the hand-off timing check on an SDC with one budget removed"
	@echo "  spare-list-bad liberty-limits-bad scan-chains-bad   hand-off rules on a bad input"
	@echo "Start DEFs of release 1.2 (start/), which sign-off's [frozen] reads:"
	@echo "  start-BLOCK      the level's DEF unpacked into BUILD/start/ and checked against its sha256"
	@echo "  start-check-bad  the check on a changed copy"
	@echo "Outputs under BUILD/flow/BLOCK/:"
	@echo "  synth.v placed.odb final.odb final.gds final.v views/"
	@echo "BUILD is the build folder ($(BUILD)), from 'make BUILD=DIR' or the environment."
	@echo "  The stage hashes, the top's tile views and signoff still read $(ROOT)/build, so a"
	@echo "  BUILD elsewhere serves the hand-off and the checks on built databases only."

.PHONY: $(addprefix clean-,$(BLOCKS))
$(addprefix clean-,$(BLOCKS)): clean-%:
	rm -rf $(call work,$*)
