// ============================================================================
// bf_tile_subarray.sv   Subarray sum, rounding and saturation
// ============================================================================

module bf_tile_subarray (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic [4:0]         slot,
  input  logic signed [17:0] rotated_i_a,
  input  logic signed [17:0] rotated_q_a,
  input  logic signed [17:0] rotated_i_b,
  input  logic signed [17:0] rotated_q_b,
  output logic               sum_valid,
  output logic [31:0]        sum_iq,
  output logic [1:0]         sum_sub
);

  // Half-up rounding by 16, symmetric saturation
  function automatic logic [15:0] scaled(input logic signed [21:0] sum);
    logic signed [17:0] rounded;
    rounded = 18'((sum + 22'sd8) >>> 4);
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -18'sd32767) begin
      return 16'h8001;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic signed [21:0] base_i;
  logic signed [21:0] base_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic               done;
  logic [1:0]         group;

  // Subarray accumulator
  assign base_i = (slot[2:0] == 3'd0) ? 22'sd0 : sum_i;
  assign base_q = (slot[2:0] == 3'd0) ? 22'sd0 : sum_q;

  always_ff @(posedge clk) begin
    if (valid) begin
      sum_i <= base_i + 22'(rotated_i_a) + 22'(rotated_i_b);
      sum_q <= base_q + 22'(rotated_q_a) + 22'(rotated_q_b);
    end
    group <= slot[4:3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= valid && slot[2:0] == 3'd7;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    sum_iq  <= {scaled(sum_i), scaled(sum_q)};
    sum_sub <= group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= done;
    end
  end

endmodule
