// ============================================================================
// bf_tile_delay.sv   Delay accumulators of one lane
// ============================================================================

module bf_tile_delay
  import bf_pkg::*;
(
  input  logic             clk,
  input  logic             test_mode,
  input  logic [SLOTS-1:0] select,
  input  logic             first,
  input  logic [15:0]      increment,
  output logic [2:0]       coarse,
  output logic [7:0]       phase
);

  logic [SLOTS-1:0][19:0] stored;
  logic [19:0]            current;
  logic [19:0]            updated;

  // Read and update
  always_comb begin
    current = '0;
    for (int element = 0; element < SLOTS; element++) begin
      current = current | (stored[element] & {20{select[element]}});
    end
  end

  assign updated = first ? {increment, 4'b0000} : current + {{4{increment[15]}}, increment};

  // Element accumulators
  for (genvar element = 0; element < SLOTS; element++) begin : g_element
    logic        gated_clk;
    logic [19:0] accumulator;

    bf_clock_gate u_gate (
      .clk         (clk),
      .enable      (select[element]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      accumulator <= updated;
    end

    assign stored[element] = accumulator;
  end

  // Coarse delay and phase of the new value
  always_ff @(posedge clk) begin
    coarse <= updated[19:17];
    phase  <= updated[16:9];
  end

endmodule
