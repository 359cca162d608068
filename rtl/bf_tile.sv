// ============================================================================
// bf_tile.sv   Delay, rotation and subarray sums of two lanes
// ============================================================================

module bf_tile
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   feed_step,
  input  logic                   feed_first,
  input  logic [4:0]             feed_slot,
  input  logic [2:0]             feed_wptr,
  input  logic [2:0]             feed_hist,
  input  logic [15:0]            feed_inc_a,
  input  logic [15:0]            feed_inc_b,
  input  logic [15:0]            smp_a,
  input  logic [15:0]            smp_b,
  output logic                   rd_en_a,
  output logic                   rd_en_b,
  output logic [7:0]             rd_addr_a,
  output logic [7:0]             rd_addr_b,
  output logic                   sum_valid,
  output logic [31:0]            sum_iq,
  output logic [1:0]             sum_sub,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Feed input register
  // ==========================================================================

  logic             in_step;
  logic [SLOTS-1:0] in_select;
  logic             in_first;
  logic [4:0]       in_slot;
  logic [2:0]       in_wptr;
  logic [2:0]       in_hist;
  logic [15:0]      in_inc_a;
  logic [15:0]      in_inc_b;

  // The slot is also registered decoded, one bit per element and qualified
  // by the step. The accumulator read select then has a small fanout, and
  // each clock gate takes its enable straight from a flip-flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_select <= '0;
    end else begin
      for (int element = 0; element < SLOTS; element++) begin
        in_select[element] <= feed_step && feed_slot == 5'(element);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else begin
      in_step <= feed_step;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= feed_first;
    in_slot  <= feed_slot;
    in_wptr  <= feed_wptr;
    in_hist  <= feed_hist;
    in_inc_a <= feed_inc_a;
    in_inc_b <= feed_inc_b;
  end

  // ==========================================================================
  // Step and slot pipeline
  // ==========================================================================

  // Index k holds the step loaded k edges after the feed input register.
  logic [8:1]      valid;
  logic [8:1][4:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], in_step};
    end
  end

  always_ff @(posedge clk) begin
    slot <= {slot[7:1], in_slot};
  end

  // ==========================================================================
  // Delay accumulators
  // ==========================================================================

  logic [2:0] update_wptr;
  logic [2:0] update_hist;
  logic [2:0] coarse_a;
  logic [2:0] coarse_b;
  logic [7:0] update_phase_a;
  logic [7:0] update_phase_b;

  bf_tile_delay u_delay_a (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (in_select),
    .first     (in_first),
    .increment (in_inc_a),
    .coarse    (coarse_a),
    .phase     (update_phase_a)
  );

  bf_tile_delay u_delay_b (
    .clk       (clk),
    .test_mode (test_mode),
    .select    (in_select),
    .first     (in_first),
    .increment (in_inc_b),
    .coarse    (coarse_b),
    .phase     (update_phase_b)
  );

  always_ff @(posedge clk) begin
    update_wptr <= in_wptr;
    update_hist <= in_hist;
  end

  // ==========================================================================
  // Buffer read address
  // ==========================================================================

  always_ff @(posedge clk) begin
    rd_addr_a <= {slot[1], update_wptr - coarse_a};
    rd_addr_b <= {slot[1], update_wptr - coarse_b};
  end

  assign rd_en_a = valid[2];
  assign rd_en_b = valid[2];

  // Samples older than the line start are taken as zero
  logic in_line_a;
  logic in_line_b;

  assign in_line_a = coarse_a <= update_hist;
  assign in_line_b = coarse_b <= update_hist;

  // Phase and zero flag wait for the read data
  logic [5:2]      take_a;
  logic [5:2]      take_b;
  logic [5:2][7:0] phase_a;
  logic [5:2][7:0] phase_b;

  always_ff @(posedge clk) begin
    take_a  <= {take_a[4:2], in_line_a};
    take_b  <= {take_b[4:2], in_line_b};
    phase_a <= {phase_a[4:2], update_phase_a};
    phase_b <= {phase_b[4:2], update_phase_b};
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [17:0] rotated_i_a;
  logic signed [17:0] rotated_q_a;
  logic signed [17:0] rotated_i_b;
  logic signed [17:0] rotated_q_b;

  bf_tile_rotator u_rotator_a (
    .clk       (clk),
    .sample    (smp_a),
    .take      (take_a[5]),
    .phase     (phase_a[5]),
    .rotated_i (rotated_i_a),
    .rotated_q (rotated_q_a)
  );

  bf_tile_rotator u_rotator_b (
    .clk       (clk),
    .sample    (smp_b),
    .take      (take_b[5]),
    .phase     (phase_b[5]),
    .rotated_i (rotated_i_b),
    .rotated_q (rotated_q_b)
  );

  // ==========================================================================
  // Subarray sum
  // ==========================================================================

  bf_tile_subarray u_subarray (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (valid[8]),
    .slot        (slot[8]),
    .rotated_i_a (rotated_i_a),
    .rotated_q_a (rotated_q_a),
    .rotated_i_b (rotated_i_b),
    .rotated_q_b (rotated_q_b),
    .sum_valid   (sum_valid),
    .sum_iq      (sum_iq),
    .sum_sub     (sum_sub)
  );

  // Scan is stitched by the flow
  assign scan_out = '0;

endmodule
