# ============================================================================
# top_fastroute.tcl   Global routing layers and capacity of the top
# ============================================================================

# The top routes in the channels and strips between its macros and on
# Metal5 over the tiles. There the tile's adjustments (0.65 on Metal2, 0.5
# on Metal3) left 19,673 overflows at 37% usage, so Metal2 and Metal3 keep
# 70% of their tracks. Metal4 and Metal5 carried 10% and 8% of their
# capacity at global route, and a reserve of 30% on them left single
# overflows where strip P2 meets the tiles, so they keep 85%.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
