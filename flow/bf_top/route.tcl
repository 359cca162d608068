# ============================================================================
# route.tcl   Metal5 over the tiles in global routing
# ============================================================================

# The global router closes every layer over a block, whatever its abstract
# leaves open: with the tile's abstract open on Metal5 it counted 328,348
# Metal5 resources with the tiles as blocks and 758,588 with the same
# abstract typed as a cover. The tile uses Metal5 only for its straps, so
# it is typed as a cover for each call of the global router and a block
# again after it, and the top's long buses can run on Metal5 over the
# tiles. Placement and repair between the calls see a block. The SRAMs stay
# blocks: typed as covers they opened the gaps between their Metal4 supply
# bars to the global router, and the detailed router left 672 Metal4
# shorts there.
proc as_cover {command args} {
    set tile [[ord::get_db] findMaster bf_tile]
    $tile setType COVER
    set failed [catch {$command {*}$args} message options]
    $tile setType BLOCK
    return -options $options $message
}

if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    interp alias {} ::global_route {} ::as_cover ::global_route_stock
}
