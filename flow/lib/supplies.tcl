# ============================================================================
# supplies.tcl   Supply pins and shared ties after placement repair
# ============================================================================

# Port buffers and repair cells come without supply connections.
global_connect

# Shared ties
settle_ties
global_connect
