// ============================================================================
// bf_reset_fanout.sv   Reset registers toward the tiles
// ============================================================================

module bf_reset_fanout #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] tile_rst_n
);

  // Two registers for every tile, so all tiles leave reset on the same edge.
  // Each pair is kept apart, because synthesis would otherwise merge the
  // copies into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy

    logic stage1_n;
    logic stage2_n;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_n <= 1'b0;
        stage2_n <= 1'b0;
      end else begin
        stage1_n <= 1'b1;
        stage2_n <= stage1_n;
      end
    end

    // Test mode takes the reset from the pin, so scan shift through these
    // registers never resets a tile.
    assign tile_rst_n[copy] = test_mode ? rst_n : stage2_n;

  end

endmodule
