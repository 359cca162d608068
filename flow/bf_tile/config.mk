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

# The core holds the cells of the floorplan database at 58%, with the tie
# cells counted as the placement step shares them (200,410 um2 at
# ELEMENTS = 64): 569.76 x 604.80 um, 1,187 sites by 160 rows. A margin of
# 10 sites and one row on each side keeps cells off the pins. The width is
# that of release 1.3, so the top's tile row, channels and pin columns stay
# in place. The height saved goes to the top's strip under the tiles, and
# the stack beside the tile (594.82 um) no longer binds the top's outline.
export DIE_AREA  = 0 0 579.36 612.36
export CORE_AREA = 4.80 3.78 574.56 608.58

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

# Repair margins from the correlation of release 1.3's global route with
# its sign-off (scripts/correlation.sh, runs/2026-12-25-correlation.rst).
# The tile has no ECO stage, so each covers the largest ratio of sign-off
# to the flow over the nets above 30% of a limit: 1.20 for load and 1.27
# for slew.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100

# sg13g2_buf_16, the tree builder's choice, took 22,000 um2 (7.5% of the
# core) in 480 buffers. The tree builder takes the largest buffer of the
# list for every level unless told otherwise, and a leaf drives at most 8
# clock pins within 60 um, which sg13g2_buf_4 carries.
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export CTS_SINK_BUFFER        = sg13g2_buf_4

# The tree builder gives its root nets double spacing, and the roots behind
# the 64 clock gates then held 32 of the 55 violations that detailed routing
# could not clear (runs/2026-12-23-bf_tile-route2.rst). CTS_ARGS replaces
# the settings above, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} \
    -sink_clustering_buffer $(CTS_SINK_BUFFER) -apply_ndr none

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.03

# The flow read an endpoint's setup at most 0.17 ns better at global route
# than sign-off in the same correlation. The repair after the tree must
# also cover the drop from the tree to global route, where the first tile
# of release 1.4 lost 0.19 ns at its worst endpoint and could not repair it
# (-0.072 ns at sign-off with a margin of 0.20 ns).
export SETUP_SLACK_MARGIN     = 0.35
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Antenna diodes only where the check on the detailed routes finds a net
# over the ratio (detail_route.tcl), and none from the global routes.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(BLOCK_DIR)/detail_route.tcl
