# ============================================================================
# floorplan.tcl   Scan flops and pins of bf_tile
# ============================================================================

# Scan flops
# On this kit scan_replace fails once the grid exists, so it runs here.
insert_scan scan_en

# Pins
# The buffer ports face the sample buffers north. Lane b's buffer sits over
# the tile's west part with its pins facing south, and lane a's data come
# down the strip east of the buffer pair. Feed and sums face the south strip,
# with the clock and reset at the west end, where the top's trunk comes in.
edge_pins top    0.02 0.74 {smp_b* rd_addr_b* rd_en_b}
edge_pins top    0.78 0.98 {smp_a* rd_addr_a* rd_en_a}
edge_pins bottom 0.02 0.06 {clk rst_n}
edge_pins bottom 0.10 0.52 {feed_step feed_first feed_slot* feed_wptr* feed_hist* feed_inc_a* feed_inc_b*}
edge_pins bottom 0.56 0.98 {sum_valid sum_sub* sum_iq*}

# Scan chains are stitched in bands from south to north, so each chain's pins
# sit beside its own band of the west edge.
set band [expr {1.0 / $::scan_chains}]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    edge_pins left [expr {$band * $chain + 0.04}] [expr {$band * $chain + 0.12}] \
        [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
}
edge_pins left [expr {$band * 2 + 0.14}] [expr {$band * 2 + 0.22}] {test_mode scan_en}

fix_pins
