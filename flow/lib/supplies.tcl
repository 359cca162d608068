# ============================================================================
# supplies.tcl   Supply pins of cells added since the grid
# ============================================================================

# Port buffers and repair cells come without supply connections.
global_connect
