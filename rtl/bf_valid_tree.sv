// ============================================================================
// bf_valid_tree.sv   Port register of the sample valid
// ============================================================================

module bf_valid_tree (
  input  logic clk,
  input  logic rst_n,
  input  logic adc_valid,
  output logic step_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= adc_valid;
    end
  end

endmodule
