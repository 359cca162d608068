# ============================================================================
# stitch.tcl   Scan chains by location after global placement
# ============================================================================

stitch_chains scan_in scan_out $::scan_chains
