# ============================================================================
# clock.tcl   Post-tree step of bf_tile
# ============================================================================

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the SDC is read again here and the timing
# repair of the tree stage waits for it.
set ::clock_tree_built 1
read_sdc $::project_root/flow/bf_tile/func.sdc
estimate_parasitics -placement

# Setup and hold repair, legal placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the tree and repair cells
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
