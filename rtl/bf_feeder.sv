// ============================================================================
// bf_feeder.sv   Lane input, buffer write and read capture
// ============================================================================

module bf_feeder (
  input  logic        clk,
  input  logic        rst_n,

  // ADC lane
  input  logic [15:0] adc_data,

  // Buffer write from the frame registers
  input  logic        write_step,
  input  logic [4:0]  write_slot,
  input  logic [2:0]  write_pointer,

  // Buffer read for the tile
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_sample
);

  logic [15:0] port_data;
  logic [15:0] write_data;
  logic        pin_read_enable;
  logic [7:0]  pin_read_address;
  logic [15:0] buffer_data;

  // Port and second data registers
  always_ff @(posedge clk) begin
    port_data  <= adc_data;
    write_data <= port_data;
  end

  // Read request at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_read_enable <= 1'b0;
    end else begin
      pin_read_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    pin_read_address <= read_address;
  end

  // Sample buffer
  bf_sram_2p256x16 u_buffer (
    .clk           (clk),
    .write_enable  (write_step),
    .write_address ({write_slot, write_pointer}),
    .write_data    (write_data),
    .read_enable   (pin_read_enable),
    .read_address  (pin_read_address),
    .read_data     (buffer_data)
  );

  // Read capture at the SRAM pins
  always_ff @(posedge clk) begin
    read_sample <= buffer_data;
  end

endmodule
