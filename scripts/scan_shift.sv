// ============================================================================
// scan_shift.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift;

  // Listed lengths come from the chain list, the instance from the database.
  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;

  `include "chains.svh"

  logic [CHAINS-1:0] scan_input;
  wire  [CHAINS-1:0] scan_output;

  `include "instance.svh"

  localparam real PERIOD = 40.0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Pattern and returned stream
  // Every chain is shifted long enough to find a length up to a quarter
  // above the longest listed one, and to compare LONGEST + 16 bits there.
  localparam int SEARCH = LONGEST + LONGEST / 4 + 16;
  localparam int CYCLES = SEARCH + LONGEST + 16;

  bit   pattern  [CHAINS][CYCLES];
  logic returned [CHAINS][CYCLES];

  // One 32-bit LFSR per chain, each with its own seed
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1ACE_B00C ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // Length in shift cycles: the output read after rising edge c returns the
  // bit applied before edge c + 1 - length. Zero when no length matches.
  task automatic measure (input int chain, output int length, output int inverted);
    bit matched;
    length   = 0;
    inverted = 0;
    for (int trial = 1; trial <= SEARCH && length == 0; trial++)
      for (int inversion = 0; inversion < 2 && length == 0; inversion++) begin
        matched = 1'b1;
        for (int cycle = trial - 1; cycle < CYCLES && matched; cycle++)
          if (returned[chain][cycle] !== (pattern[chain][cycle + 1 - trial] ^ inversion[0]))
            matched = 1'b0;
        if (matched) begin
          length   = trial;
          inverted = inversion;
        end
      end
  endtask

  // Shift
  // Inputs change on the falling edge, and each output is read just before
  // the falling edge that follows the rising edge it belongs to.
  initial begin
    int failed;
    int length;
    int inverted;
    scan_input = '0;
    @(negedge shift_clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_input[chain] = pattern[chain][cycle];
      @(posedge shift_clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        returned[chain][cycle] = scan_output[chain];
      @(negedge shift_clock);
    end

    // Results against the list
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inverted);
      if (length == 0) begin
        $display("FAIL chain %0d: no length from 1 to %0d cycles returns the pattern, the list gives %0d flops",
                 chain, SEARCH, listed_length(chain));
        failed++;
      end
      else if (length != listed_length(chain) || inverted != listed_inverted(chain)) begin
        $display("FAIL chain %0d: shifted in %0d cycles, inverted %0d, the list gives %0d flops, inverted %0d",
                 chain, length, inverted, listed_length(chain), listed_inverted(chain));
        failed++;
      end
      else
        $display("PASS chain %0d: shifted in %0d cycles, inverted %0d, as listed",
                 chain, length, inverted);
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
