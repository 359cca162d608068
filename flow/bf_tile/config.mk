# ============================================================================
# config.mk   ORFS settings of the tile bf_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

BLOCK_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)

export DESIGN_NAME     = bf_tile
export DESIGN_NICKNAME = bf_tile
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/bf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/bf_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/bf_tile*.sv))
export SDC_FILE      = $(BLOCK_DIR)/func.sdc
export PLATFORM_TCL  = $(BLOCK_DIR)/setup.tcl

export CORNERS = slow fast

# scan_en is held only in the sign-off modes (func.sdc).
export FLOW_SCAN_FREE = 1

# The kit bars sg13g2_slgcp_1, which bf_clock_gate instantiates.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps against the slow corner, where setup closes.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export LIB_FILES          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core holds the cells of the floorplan database (210,984 um2 at
# ELEMENTS = 64, with scan flops and the tie cells of flops without reset)
# at 58%: 569.76 x 638.82 um, 1,187 sites by 169 rows. A margin of 10 sites
# and one row on each side keeps cells off the pins. The aspect lets the
# top's width rule (four tiles and three 40 um channels, 160 um) and its
# stack (592.72 um beside the tile) meet in a 2:1 outline.
export DIE_AREA  = 0 0 579.36 646.38
export CORE_AREA = 4.80 3.78 574.56 642.60

export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_ROOT)/flow/lib/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal4
export IO_PLACER_V        = Metal2
export IO_PLACER_H        = Metal3

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.15
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export TNS_END_PERCENT        = 100

export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/lib/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100

# sg13g2_buf_16, the tree builder's choice, took 22,000 um2 (7.5% of the
# core) in 480 buffers.
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8

# The tree builder gives its root nets double spacing, and the roots behind
# the 64 clock gates then held 32 of the 55 violations that detailed routing
# could not clear (runs/2026-12-23-bf_tile-route2.rst). CTS_ARGS replaces
# the settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} \
    -apply_ndr none

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.03

# Sign-off's extraction read the routed tile 0.36 ns slower than the flow's
# (-0.27 against +0.09 ns, runs/2026-12-23-signoff.rst).
export SETUP_SLACK_MARGIN     = 0.35
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
