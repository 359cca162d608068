// ============================================================================
// bf_tile_rotator.sv   Sample capture and phase rotation of one lane
// ============================================================================

module bf_tile_rotator (
  input  logic               clk,
  input  logic [15:0]        sample,
  input  logic               take,
  input  logic [7:0]         phase,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  logic signed [9:0]  table_cosine;
  logic signed [9:0]  table_sine;
  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [17:0] product_ic;
  logic signed [17:0] product_qs;
  logic signed [17:0] product_is;
  logic signed [17:0] product_qc;

  bf_tile_quarter_wave u_table (
    .phase  (phase),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // Sample input register, cosine and sine
  // A sample older than the line start is zeroed at capture, so buffer words
  // that were never written cannot reach the products.
  always_ff @(posedge clk) begin
    sample_i <= take ? sample[15:8] : 8'd0;
    sample_q <= take ? sample[7:0] : 8'd0;
    cosine   <= table_cosine;
    sine     <= table_sine;
  end

  // Products
  always_ff @(posedge clk) begin
    product_ic <= sample_i * cosine;
    product_qs <= sample_q * sine;
    product_is <= sample_i * sine;
    product_qc <= sample_q * cosine;
  end

  // Rotation
  // Both results fit 18 bits because |c| + |s| is at most 722 in the table.
  always_ff @(posedge clk) begin
    rotated_i <= product_ic - product_qs;
    rotated_q <= product_is + product_qc;
  end

endmodule
