# ============================================================================
# place.tcl   Scan chains, SRAM ties and spares after global placement
# ============================================================================

source $::project_root/flow/lib/top_stitch.tcl

# Shared ties
# A macro's ties stand 12 um out from its pin edge, just past the 10 um
# keep-out. Placed beside the macros, every tie went round a macro to reach
# its pin, which took most of the global-route overflow.
merge_ties 30.0 12.0

# Spare clusters on a grid of the free rows, and closer together beside the
# register block, the sequencer, the feeders and the collector. The register
# block's spare flops take reg_clk, all others clk.
insert_spares 8 4 60 clk {
    {u_regs.*}            2  reg_clk
    {u_sequencer.*}       2  clk
    {g_lane*.u_feeder.*}  2  clk
    {u_collector.*}       2  clk
}
