// ============================================================================
// bf_collector.sv   Sum transport and output stream
// ============================================================================

module bf_collector
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Tile sums
  input  logic [TILES-1:0]       sum_valid,
  input  logic [TILES-1:0][31:0] sum_iq,
  input  logic [TILES-1:0][1:0]  sum_sub,

  // Output stream
  output logic                   out_valid,
  output logic [31:0]            out_iq,
  output logic [3:0]             out_tag
);

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  logic [TILES-1:0]       hop_valid;
  logic [TILES-1:0][31:0] hop_iq;
  logic [TILES-1:0][1:0]  hop_sub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= '0;
    end else begin
      hop_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop_iq  <= sum_iq;
    hop_sub <= sum_sub;
  end

  // ==========================================================================
  // Merge and output register
  // ==========================================================================

  // The schedule presents at most one sum per cycle, so an OR of the gated
  // sums selects it.
  logic [31:0] merged_iq;
  logic [3:0]  merged_tag;

  always_comb begin
    merged_iq  = '0;
    merged_tag = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (hop_valid[tile]) begin
        merged_iq  = merged_iq | hop_iq[tile];
        merged_tag = merged_tag | {2'(tile), hop_sub[tile]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_iq    <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= |hop_valid;
      if (|hop_valid) begin
        out_iq  <= merged_iq;
        out_tag <= merged_tag;
      end
    end
  end

endmodule
