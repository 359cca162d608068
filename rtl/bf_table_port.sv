// ============================================================================
// bf_table_port.sv   Delay table access from sequencer and bus
// ============================================================================

module bf_table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acq_active,

  // Sequencer read
  input  logic        seq_read,
  input  logic [7:0]  seq_index,
  output logic [63:0] table_data,

  // Bus handshake
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [7:0]  bus_index,
  input  logic        bus_half,
  input  logic [31:0] bus_write_data,
  input  logic [3:0]  bus_write_strobe,
  output logic        bus_ack,
  output logic        bus_error,
  output logic [31:0] bus_read_data
);

  // ==========================================================================
  // Bus handshake
  // ==========================================================================

  // A request is taken once. With acquisition enabled it is refused at once,
  // otherwise the SRAM is accessed at the next edge, the data captured at the
  // one after, and the answer given at the third.
  logic busy;
  logic take;
  logic pin_read;
  logic pin_write;
  logic accessed;
  logic captured;

  assign take = bus_request & !bus_ack & !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      pin_read  <= 1'b0;
      pin_write <= 1'b0;
      accessed  <= 1'b0;
      captured  <= 1'b0;
      bus_ack   <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      pin_read  <= take & !acq_active & !bus_write;
      pin_write <= take & !acq_active & bus_write;
      accessed  <= pin_read | pin_write;
      captured  <= accessed;
      if (take & !acq_active) begin
        busy <= 1'b1;
      end else if (captured) begin
        busy <= 1'b0;
      end
      if (take & acq_active) begin
        bus_ack   <= 1'b1;
        bus_error <= 1'b1;
      end else if (captured) begin
        bus_ack   <= 1'b1;
        bus_error <= 1'b0;
      end else if (!bus_request) begin
        bus_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      bus_read_data <= bus_half ? table_data[63:32] : table_data[31:0];
    end
  end

  // ==========================================================================
  // Registers at the SRAM pins
  // ==========================================================================

  // The bus holds its fields while it requests, so these load every cycle.
  // They are kept for each table, because synthesis would otherwise share
  // one copy between the two tables at either half of the south strip.
  logic [7:0]  pin_index;
  logic [31:0] pin_word;
  logic [7:0]  pin_strobe;

  (* keep *)
  always_ff @(posedge clk) begin
    pin_index  <= bus_index;
    pin_word   <= bus_write_data;
    pin_strobe <= bus_half ? {bus_write_strobe, 4'h0} : {4'h0, bus_write_strobe};
  end

  // ==========================================================================
  // Write expansion and delay table
  // ==========================================================================

  logic [63:0] pin_mask;
  logic [63:0] sram_data;

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      pin_mask[bit_index] = pin_strobe[bit_index / 8];
    end
  end

  bf_sram_1p256x64 u_table (
    .clk          (clk),
    .read_enable  (seq_read | pin_read),
    .write_enable (pin_write),
    .address      ((pin_read | pin_write) ? pin_index : seq_index),
    .write_data   ({pin_word, pin_word}),
    .write_mask   (pin_mask),
    .read_data    (sram_data)
  );

  // Read capture at the SRAM pins
  always_ff @(posedge clk) begin
    table_data <= sram_data;
  end

endmodule
