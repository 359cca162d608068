# ============================================================================
# clock.tcl   Port budgets and repair after the clock tree of bf_top
# ============================================================================

# The port budgets count from the tree's mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

repair_timing_helper
detailed_placement
