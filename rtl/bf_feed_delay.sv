// ============================================================================
// bf_feed_delay.sv   Feed transport and tile stagger registers
// ============================================================================

module bf_feed_delay #(
  parameter int FIRST_TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Feed word and table data at edge 4
  input  logic        step,
  input  logic        first,
  input  logic [4:0]  slot,
  input  logic [2:0]  write_pointer,
  input  logic [2:0]  history,
  input  logic [63:0] table_data,

  // Tile FIRST_TILE, table lanes 0 and 1
  output logic        near_step,
  output logic        near_first,
  output logic [4:0]  near_slot,
  output logic [2:0]  near_write_pointer,
  output logic [2:0]  near_history,
  output logic [15:0] near_inc_a,
  output logic [15:0] near_inc_b,

  // Tile FIRST_TILE + 1, table lanes 2 and 3
  output logic        far_step,
  output logic        far_first,
  output logic [4:0]  far_slot,
  output logic [2:0]  far_write_pointer,
  output logic [2:0]  far_history,
  output logic [15:0] far_inc_a,
  output logic [15:0] far_inc_b
);

  localparam int NEAR_DEPTH = 2 * FIRST_TILE;
  localparam int FAR_DEPTH  = NEAR_DEPTH + 2;

  // Stage 0 is the transport register and each later stage a stagger
  // register. All are kept, because synthesis would otherwise merge the
  // common fields of the two tables' chains into one.
  logic [FAR_DEPTH:0]        step_chain;
  logic [FAR_DEPTH:0][11:0]  common_chain;
  logic [NEAR_DEPTH:0][31:0] near_chain;
  logic [FAR_DEPTH:0][31:0]  far_chain;

  // Step
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_chain <= '0;
    end else begin
      step_chain <= {step_chain[FAR_DEPTH-1:0], step};
    end
  end

  // Common fields and increments
  (* keep *)
  always_ff @(posedge clk) begin
    common_chain[0] <= {first, slot, write_pointer, history};
    near_chain[0]   <= table_data[31:0];
    far_chain[0]    <= table_data[63:32];
    for (int stage = 1; stage <= FAR_DEPTH; stage++) begin
      common_chain[stage] <= common_chain[stage-1];
      far_chain[stage]    <= far_chain[stage-1];
    end
    for (int stage = 1; stage <= NEAR_DEPTH; stage++) begin
      near_chain[stage] <= near_chain[stage-1];
    end
  end

  // Taps
  assign near_step          = step_chain[NEAR_DEPTH];
  assign near_first         = common_chain[NEAR_DEPTH][11];
  assign near_slot          = common_chain[NEAR_DEPTH][10:6];
  assign near_write_pointer = common_chain[NEAR_DEPTH][5:3];
  assign near_history       = common_chain[NEAR_DEPTH][2:0];
  assign near_inc_a         = near_chain[NEAR_DEPTH][15:0];
  assign near_inc_b         = near_chain[NEAR_DEPTH][31:16];

  assign far_step           = step_chain[FAR_DEPTH];
  assign far_first          = common_chain[FAR_DEPTH][11];
  assign far_slot           = common_chain[FAR_DEPTH][10:6];
  assign far_write_pointer  = common_chain[FAR_DEPTH][5:3];
  assign far_history        = common_chain[FAR_DEPTH][2:0];
  assign far_inc_a          = far_chain[FAR_DEPTH][15:0];
  assign far_inc_b          = far_chain[FAR_DEPTH][31:16];

endmodule
