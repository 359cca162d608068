# ============================================================================
# place_repair.tcl   Setup alone in the repair after placement
# ============================================================================

# The clocks are ideal here, and with both corners loaded the tiles' output
# arcs read up to 0.4 ns early at the fast corner. In release 1.3 the hold
# repair of this step put 90 delay cells on paths that keep at least
# 0.106 ns of hold without them on the routed layout. Hold is repaired
# after the tree, and this setting lasts for this step only.
set_false_path -hold -from [all_clocks]
