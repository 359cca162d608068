# ============================================================================
# place.tcl   Scan chains and spare cells after global placement
# ============================================================================

stitch_chains scan_in scan_out $::scan_chains

# Shared ties
merge_ties 30.0

# Spare clusters on a grid, and closer together at the rounding and
# saturation (sum_iq) and at the subarray accumulator (sum_i, sum_q). They
# are added after stitching, so that no chain takes a spare flop.
insert_spares 3 4 60 clk {
    {u_subarray.sum_iq*}   4  clk
    {u_subarray.sum_?\[*}  4  clk
}
