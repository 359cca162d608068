// ============================================================================
// bf_pkg.sv   Sizes shared by the beamformer units
// ============================================================================

package bf_pkg;

  // Block size
  localparam int ELEMENTS      = 64;
  localparam int SLOTS         = ELEMENTS / 2;
  localparam int SUBARRAYS     = ELEMENTS / 16;
  localparam int LANES         = 8;
  localparam int TILES         = 4;

  // Scan chains
  localparam int TILE_CHAINS   = 4;
  localparam int TOP_CHAINS    = 6;
  localparam int SCAN_CHAINS   = TILES * TILE_CHAINS + TOP_CHAINS;

  // Register bus
  localparam int AXI_ADDR_BITS = 13;

endpackage
