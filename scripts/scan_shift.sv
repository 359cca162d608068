// ============================================================================
// scan_shift.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift;

  // Chain lengths and the instance come from the traced database.
  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;

  `include "chains.svh"

  logic [CHAINS-1:0] scan_input;
  wire  [CHAINS-1:0] scan_output;

  `include "instance.svh"

  localparam real PERIOD = 40.0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Pattern and expected stream
  localparam int CYCLES = 2 * LONGEST + 8;

  bit pattern [CHAINS][CYCLES];
  int errors  [CHAINS];
  int first   [CHAINS];

  // One 32-bit LFSR per chain, each with its own seed
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1ACE_B00C ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
      errors[chain] = 0;
      first[chain]  = -1;
    end
  end

  // Shift
  // Inputs change on the falling edge, and each output is read just before
  // the falling edge that follows the rising edge it belongs to.
  initial begin
    int failed;
    int bit_index;
    scan_input = '0;
    @(negedge shift_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_input[chain] = pattern[chain][cycle];
      @(posedge shift_clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle + 1 - chain_length(chain);
        if (bit_index >= 0 && bit_index < chain_length(chain) + 8) begin
          if (scan_output[chain] !== (pattern[chain][bit_index] ^ chain_inverted(chain))) begin
            errors[chain]++;
            if (first[chain] < 0)
              first[chain] = bit_index;
          end
        end
      end
      @(negedge shift_clock);
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("PASS chain %0d: %0d flops, %0d bits returned after %0d cycles",
                 chain, chain_length(chain), chain_length(chain) + 8, chain_length(chain));
      else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d",
                 chain, chain_length(chain), errors[chain], chain_length(chain) + 8, first[chain]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
