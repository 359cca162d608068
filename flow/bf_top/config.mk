# ============================================================================
# config.mk   ORFS settings of the top bf_top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME     = bf_top
export DESIGN_NICKNAME = bf_top
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bf_pkg.sv \
                       $(filter-out %/bf_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(BLOCK_DIR)/func.sdc
export PLATFORM_TCL  = $(BLOCK_DIR)/setup.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/top_rc.tcl

export CORNERS = slow fast

# scan_en is held only in the sign-off modes (func.sdc).
export FLOW_SCAN_FREE = 1

# The kit bars sg13g2_slgcp_1, which bf_clock_gate instantiates.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Macros
# The SRAM views stay in the PDK. The tile's views come from its own flow
# (make views-bf_tile); TILE_VIEWS can point the top at another set.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/bf_tile/views

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                              $(TILE_VIEWS)/bf_tile.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(TILE_VIEWS)/bf_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(TILE_VIEWS)/bf_tile_fast.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The tile is a black box from its Liberty view.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export LIB_FILES          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the floorplan section of the specification: the tile row
# (four tiles of 579.36 um, three 40 um channels, two margins) and the stack
# beside the 646.38 um tile meet, and the 2:1 rule rounds both up.
export DIE_AREA  = 0 0 2500 1250
export CORE_AREA = 4.80 3.78 2495.04 1246.02

export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_ROOT)/flow/lib/top_fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export IO_PLACER_V        = Metal2
export IO_PLACER_H        = Metal3

# The signal pins are those of release 1.2, placed FIRM from its final DEF
# before the floorplan script.
export FROZEN_PINS_DEF    = $(PROJECT_ROOT)/start/bf_top.def.gz
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/lib/top_frozen_pins.tcl

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's cells fill about a fifth of the space that the macros leave, so
# a low density keeps them near the pins and macros they serve.
export PLACE_DENSITY         = 0.50
export TNS_END_PERCENT       = 100
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

export GPL_TIMING_DRIVEN     = 1

export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/supplies.tcl

# Hold is repaired once the tree exists (place_repair.tcl).
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_DIR)/place_repair.tcl

# Repair margins from the correlation of release 1.3's global route with
# its sign-off (scripts/correlation.sh, runs/2026-12-25-correlation.rst),
# with Metal5 at its extracted capacitance (flow/lib/top_rc.tcl). Over the
# nets above 30% of a limit, sign-off read 1.30 times the flow's load and
# slew at the 95th percentile, which a margin of 25% covers. The ECO
# repairs the rest on the extracted routed wires.
export CAP_MARGIN  = 25
export SLEW_MARGIN = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export CTS_SINK_BUFFER        = sg13g2_buf_4
export CTS_TREE_BUFFER        = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
export TOP_SDC                = $(BLOCK_DIR)/func.sdc
export HOLD_SLACK_MARGIN      = 0.05

# The flow read an endpoint's setup at most 0.21 ns better than sign-off
# at the 99th percentile of the correlation above.
export SETUP_SLACK_MARGIN     = 0.25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS    = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# The flow's antenna repair at global route routes the nets of its new
# diodes again in the global router, and that incremental route ran for
# over five minutes at full load without an end in every attempt here.
# Diodes go only where the check on the detailed routes finds a net over
# the ratio (detail_route.tcl). The tile's abstract gives its pins' gate
# and diffusion areas, so the check sees the tile's side of its nets.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(BLOCK_DIR)/detail_route.tcl

# Half the kit's cumulative antenna ratios in the flow's check and repair,
# for the macro metal and gate shapes that it cannot see (antenna.tcl).
# At half, the first layout of the register bus repair named 122 nets,
# among them the three that make antenna-strict found over its allowance.
export ANTENNA_CAR_SHARE            = 0.5

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# The tiles' layout joins the SRAMs' in the merged GDS.
export TILE_GDS       ?= $(PROJECT_ROOT)/build/flow/bf_tile/final.gds
export ADDITIONAL_GDS += $(TILE_GDS)
