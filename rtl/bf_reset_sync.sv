// ============================================================================
// bf_reset_sync.sv   Reset synchronizer with test bypass
// ============================================================================

module bf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  // The reset passes the synchronizer in both directions, so it asserts on a
  // clock edge as well as releasing on one. Registers that feed the other
  // clock then never change between its edges.
  bf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // Test mode takes the pin
  assign rst_sync_n = test_mode ? rst_n : synced_n;

endmodule
