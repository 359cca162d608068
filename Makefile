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
# Metal change on the released databases
# ============================================================================

# Release 1.2 changes the tile in the metal layers alone (eco/). The RTL and
# scripts here stay those of release 1.1, so the flow above rebuilds its
# databases. The change is built in a copy of the repository with the
# patches of eco/ applied, whose make runs with FLOW_FROM=start: each level
# starts from this build's final DEF, checked against the sha256 of release
# 1.1, the tile gets its patch on the spare cells, and the top keeps its 1.1
# layout around the patched tile.
export FLOW_FROM ?= rtl
ECO_SRC    := $(abspath $(ROOT)/..)/$(notdir $(ROOT))-eco
START_FROM ?= $(BUILD)/flow

start_targets := $(addprefix start-,$(BLOCKS))
.PHONY: $(start_targets) start-check-bad eco-src eco-signoff eco-handoff eco-cases-check \
    eco-splice-bad eco-route-bad

# start_check: a start file against the release's sha256
start_check = bash $(ROOT)/scripts/start_check.sh $(ROOT)/eco/start.sha256

$(start_targets): start-%:
	@$(call begin,start,$(START_FROM))
	mkdir -p $(call work,$*)/start
	cp $(START_FROM)/$*/results/ihp-sg13g2/$*/base/6_final.def $(call work,$*)/start/$*.def
	$(start_check) $(call work,$*)/start/$*.def
	$(call end,start)

# One placement of a copy of the tile's start DEF is moved. The target
# passes only when the check fails and names that file.
start-check-bad: start-bf_tile
	@bad=$(call work,bf_tile)/start/bad
	mkdir -p $$bad
	sed '0,/( [0-9]* [0-9]* ) N ;/s//( 5 5 ) N ;/' $(call work,bf_tile)/start/bf_tile.def > $$bad/bf_tile.def
	if $(start_check) $$bad/bf_tile.def > $$bad/check.log 2>&1; then
	    cat $$bad/check.log
	    echo "start-check-bad: the check passed a changed start DEF"
	    exit 1
	fi
	grep -E '^START FAIL: bf_tile.def ' $$bad/check.log
	echo "start-check-bad: the changed start DEF was reported"

# The copy holds the committed files of this checkout with eco/*.patch
# applied, and has a build folder of its own. It lies beside the checkout,
# so that sign-off finds the same surroundings for both.
eco-src:
	@case "$(ECO_SRC)" in *-eco) ;; *) echo "eco-src: unexpected copy folder $(ECO_SRC)"; exit 1;; esac
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git -C $(ROOT) ls-files -z | rsync -a --from0 --files-from=- $(ROOT)/ $(ECO_SRC)/
	for patch in $(sort $(wildcard $(ROOT)/eco/*.patch)); do
	    patch -p1 -s -d $(ECO_SRC) < $$patch
	done
	mkdir -p $(ECO_SRC)/build
	commit=$$(git -C $(ROOT) rev-parse HEAD)
	[ -z "$$(git -C $(ROOT) status --porcelain)" ] || commit=$$commit-dirty
	echo "$$commit+$$(cd $(ROOT)/eco && ls *.patch | paste -sd+ -)" > $(ECO_SRC)/build/eco_commit.txt
	echo "eco-src: $(ECO_SRC) at $$(cat $(ECO_SRC)/build/eco_commit.txt)"

# The change's layout, sign-off and checks, from this build's databases
eco-signoff: eco-src
	@cd $(ECO_SRC) && env -u BUILD FLOW_FROM=start START_FROM=$(START_FROM) SIGNOFF_ECO=1 \
	    bash scripts/signoff.sh

# The patched cases must equal the ones that the patched generator writes.
eco-cases-check: eco-src
	@cd $(ECO_SRC)
	rm -rf build/cases_patched
	cp -r tests/cases build/cases_patched
	python3 tests/gen_cases.py
	diff -r build/cases_patched tests/cases

eco-handoff: eco-src
	@cd $(ECO_SRC) && env -u BUILD FLOW_FROM=start START_FROM=$(START_FROM) \
	    $(MAKE) --no-print-directory handoff

# start_db: a DEF read with the level's LEFs into the finish stage's database
start_db = export START_DEF=$(1); $(call orfs,$(2),run RUN_SCRIPT=$(ROOT)/flow/lib/start_db.tcl RUN_LOG_NAME_STEM=6_0_start)

ifeq ($(FLOW_FROM),start)

final-bf_tile: start-bf_tile synth-bf_tile
final-bf_top: start-bf_top synth-bf_top views-bf_tile

# The tile's patch: spare cells rewired in the start database, the changed
# nets routed around the held wiring, and their wires spliced into the DEF
final-bf_tile: final-%:
	@$(call begin,final,$(FLOW_FROM))
	eco=$(call work,bf_tile)/eco
	mkdir -p $$eco
	platform=$$($(call orfs_value,bf_tile,PLATFORM_DIR))
	env -C $$eco PLATFORM_DIR=$$platform ECO_START=$(call work,bf_tile)/start/bf_tile.def \
	    ECO_NETS=$$eco/nets.txt ECO_USED=$$eco/used.txt ECO_PATCHED=$$eco/patched.def \
	    taskset -c $(CPUS_bf_tile) openroad -no_init -exit -threads $(CORES_bf_tile) \
	    $(ROOT)/flow/bf_tile/patch.tcl 2>&1 | tee $$eco/patch.log
	env -C $$eco PLATFORM_DIR=$$platform ECO_PATCHED=$$eco/patched.def ECO_NETS=$$eco/nets.txt \
	    ECO_ROUTED=$$eco/routed.def ECO_DRC=$$eco/route_drc.rpt ECO_THREADS=$(CORES_bf_tile) \
	    taskset -c $(CPUS_bf_tile) openroad -python -no_init -exit -threads $(CORES_bf_tile) \
	    $(ROOT)/flow/lib/eco_route.py 2>&1 | tee $$eco/route.log
	python3 $(ROOT)/flow/lib/def_splice.py $$eco/patched.def $$eco/routed.def $$eco/nets.txt $$eco/eco.def
	python3 $(ROOT)/flow/lib/eco_lengths.py $(call work,bf_tile)/start/bf_tile.def $$eco/eco.def \
	    $$eco/nets.txt $$eco/used.txt $$eco/lengths.txt
	$(call start_db,$$eco/eco.def,bf_tile)
	$(call orfs,bf_tile,do-6_report do-gds)
	cp $(call results,bf_tile)/6_final.odb $(call work,bf_tile)/final.odb
	cp $(call results,bf_tile)/6_final.gds $(call work,bf_tile)/final.gds
	cp $(call results,bf_tile)/6_final.v $(call work,bf_tile)/final.v
	$(call end,final)

# The wiring of one rerouted net is cut from a copy of the router's DEF. The
# target passes only when the splice fails and names that net.
eco-splice-bad: final-bf_tile
	@eco=$(call work,bf_tile)/eco
	mkdir -p $$eco/bad
	awk '$$1 == "-" && $$2 == "eco_q_d0" {cut = 1} \
	    cut && /ROUTED|NEW/ {if (/;$$/) {print "      ;"; cut = 0} next} \
	    cut && /;$$/ {cut = 0} {print}' $$eco/routed.def > $$eco/bad/routed.def
	if python3 $(ROOT)/flow/lib/def_splice.py $$eco/patched.def $$eco/bad/routed.def $$eco/nets.txt \
	    $$eco/bad/eco.def > $$eco/bad/splice.log 2>&1; then
	    cat $$eco/bad/splice.log
	    echo "eco-splice-bad: the splice passed a net without wiring"
	    exit 1
	fi
	grep -E '^def_splice: net eco_q_d0 has no wiring' $$eco/bad/splice.log
	echo "eco-splice-bad: the net without wiring was reported"

# The router stops after its first pass, which leaves violations. The
# target passes only when the routing step then fails.
eco-route-bad: final-bf_tile
	@eco=$(call work,bf_tile)/eco
	mkdir -p $$eco/bad
	platform=$$($(call orfs_value,bf_tile,PLATFORM_DIR))
	if env -C $$eco/bad PLATFORM_DIR=$$platform ECO_PATCHED=$$eco/patched.def ECO_NETS=$$eco/nets.txt \
	    ECO_ROUTED=$$eco/bad/routed.def ECO_DRC=$$eco/bad/route_drc.rpt ECO_ITERATIONS=1 \
	    ECO_THREADS=$(CORES_bf_tile) taskset -c $(CPUS_bf_tile) \
	    openroad -python -no_init -exit -threads $(CORES_bf_tile) $(ROOT)/flow/lib/eco_route.py \
	    > $$eco/bad/route.log 2>&1; then
	    tail -3 $$eco/bad/route.log
	    echo "eco-route-bad: the routing step passed with violations left"
	    exit 1
	fi
	grep -E '^eco_route: [1-9][0-9]* violations after detailed routing' $$eco/bad/route.log
	echo "eco-route-bad: the violations were reported"

# The top's 1.1 layout, read with the patched tile's abstract, and its GDS
# merged with the patched tile's
final-bf_top: final-%:
	@$(call begin,final,$(FLOW_FROM))
	$(call start_db,$(call work,bf_top)/start/bf_top.def,bf_top)
	$(call orfs,bf_top,do-6_report do-gds)
	cp $(call results,bf_top)/6_final.odb $(call work,bf_top)/final.odb
	cp $(call results,bf_top)/6_final.gds $(call work,bf_top)/final.gds
	cp $(call results,bf_top)/6_final.v $(call work,bf_top)/final.v
	$(call end,final)

else

# A level's ECO stage (flow/BLOCK/eco.tcl) reads the routed database before
# fill and writes 5_route.odb, which the finish stage reads.
$(final_targets): final-%: route-%
	@$(call begin,final,$(FLOW_FROM))
	if [ -f $(ROOT)/flow/$*/eco.tcl ]; then
	    $(call orfs,$*,run RUN_SCRIPT=$(ROOT)/flow/$*/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	fi
	$(call orfs,$*,do-finish do-gds)
	cp $(call results,$*)/6_final.odb $(call work,$*)/final.odb
	cp $(call results,$*)/6_final.gds $(call work,$*)/final.gds
	cp $(call results,$*)/6_final.v $(call work,$*)/final.v
	$(call end,final)

endif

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

# The floorplan checks read the placed database of the flow from the RTL,
# and the final database of the release from the 1.1 databases, whose
# floorplan's cell counts come with them.
ifeq ($(FLOW_FROM),start)
FLOORPLAN_DB    := final.odb
FLOORPLAN_CELLS := $(START_FROM)/bf_tile/floorplan_cells.txt
FLOORPLAN_USED  := $(call work,bf_tile)/eco/used.txt
else
FLOORPLAN_DB    := placed.odb
FLOORPLAN_CELLS := $(call work,bf_tile)/floorplan_cells.txt
FLOORPLAN_USED  :=
endif

# $(call check_floorplan,BLOCK): the floorplan check on a placed level
check_floorplan = CHECK_ROOT=$(ROOT) CHECK_BLOCK=$(1) \
    CHECK_DB=$(call work,$(1))/$(FLOORPLAN_DB) \
    CHECK_CELLS=$(FLOORPLAN_CELLS) CHECK_USED=$(FLOORPLAN_USED) \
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
include $(ROOT)/scripts/masks.mk
include $(ROOT)/scripts/drc.mk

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
	@echo "Metal change of release 1.2 (eco/), in a patched copy beside this checkout ($(notdir $(ECO_SRC))):"
	@echo "  eco-src          the copy, with eco/*.patch applied"
	@echo "  eco-signoff      its layout from this build's databases, sign-off and checks"
	@echo "  eco-handoff      its hand-off in $(notdir $(ECO_SRC))/build/handoff/"
	@echo "  eco-cases-check  the patched cases against the patched generator"
	@echo "  In the copy (FLOW_FROM=start): start-BLOCK start-check-bad eco-splice-bad"
	@echo "  eco-route-bad mask-compare mask-compare-bad; START_FROM is the base build's flow folder."
	@echo "Outputs under BUILD/flow/BLOCK/:"
	@echo "  synth.v placed.odb final.odb final.gds final.v views/"
	@echo "BUILD is the build folder ($(BUILD)), from 'make BUILD=DIR' or the environment."
	@echo "  The stage hashes, the top's tile views and signoff still read $(ROOT)/build, so a"
	@echo "  BUILD elsewhere serves the hand-off and the checks on built databases only."

.PHONY: $(addprefix clean-,$(BLOCKS))
$(addprefix clean-,$(BLOCKS)): clean-%:
	rm -rf $(call work,$*)
