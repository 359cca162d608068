// ============================================================================
// four_state_tb.sv   Control outputs known after reset, in four states
// ============================================================================

`timescale 1ns / 100fs

module four_state_tb;

  import bf_pkg::*;

  localparam real HALF         = 3.5714;
  localparam int  CLK_RESET    = 8;
  localparam int  REG_RESET    = 4;
  localparam int  CYCLES       = 200;

  logic                     clk;
  logic                     reg_clk;
  logic                     rst_n;
  logic                     reg_rst_n;
  logic [16*LANES-1:0]      adc_data;
  logic                     adc_valid;
  logic                     tx_line_start;
  logic [31:0]              out_iq;
  logic [3:0]               out_tag;
  logic                     out_valid;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic                     s_axi_awvalid;
  logic                     s_axi_awready;
  logic [31:0]              s_axi_wdata;
  logic [3:0]               s_axi_wstrb;
  logic                     s_axi_wvalid;
  logic                     s_axi_wready;
  logic [1:0]               s_axi_bresp;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  logic                     s_axi_arvalid;
  logic                     s_axi_arready;
  logic [31:0]              s_axi_rdata;
  logic [1:0]               s_axi_rresp;
  logic                     s_axi_rvalid;
  logic                     s_axi_rready;
  logic                     test_mode;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  bf_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one statement list, so that every reg_clk rising
  // edge falls in the same time step as a clk rising edge.
  initial begin
    #(HALF);
    clk     = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(HALF);
      clk     = 1'b0;
      #(HALF);
      clk     = 1'b1;
      #(HALF);
      clk     = 1'b0;
      reg_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  // Data inputs stay unknown throughout. Controls are 0 from the start.
  initial begin
    adc_data      = 'x;
    s_axi_awaddr  = 'x;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_araddr  = 'x;
    scan_in       = 'x;
    adc_valid     = 1'b0;
    tx_line_start = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
  end

  // Resets
  // Each reset falls before the first edge and rises at the falling clk edge
  // after its last required edge.
  initial begin
    #(HALF / 2);
    rst_n = 1'b0;
    repeat (CLK_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(HALF / 2);
    reg_rst_n = 1'b0;
    repeat (REG_RESET) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures = 0;
  int checked_clk = 0;
  int checked_reg = 0;

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  task automatic report(input string name, input int width, input logic [1:0] value,
                        input string domain, input int cycle);
    for (int index = 0; index < width; index++) begin
      if (unknown(value[index])) begin
        if (width == 1)
          $display("FAIL %s at %s cycle %0d after reset: %b", name, domain, cycle, value[0]);
        else
          $display("FAIL %s at %s cycle %0d after reset: %b", name, domain, cycle, value);
        failures++;
        break;
      end
    end
  endtask

  // Outputs are read 1 ns after each rising edge of their own clock.
  initial begin
    @(posedge rst_n);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      report("out_valid", 1, {1'b0, out_valid}, "clk", cycle);
      checked_clk++;
    end
  end

  initial begin
    @(posedge reg_rst_n);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge reg_clk);
      #1;
      report("s_axi_awready", 1, {1'b0, s_axi_awready}, "reg_clk", cycle);
      report("s_axi_wready",  1, {1'b0, s_axi_wready},  "reg_clk", cycle);
      report("s_axi_arready", 1, {1'b0, s_axi_arready}, "reg_clk", cycle);
      report("s_axi_bvalid",  1, {1'b0, s_axi_bvalid},  "reg_clk", cycle);
      report("s_axi_bresp",   2, s_axi_bresp,           "reg_clk", cycle);
      report("s_axi_rvalid",  1, {1'b0, s_axi_rvalid},  "reg_clk", cycle);
      report("s_axi_rresp",   2, s_axi_rresp,           "reg_clk", cycle);
      checked_reg++;
    end
  end

  // Verdict
  initial begin
    wait (checked_clk == CYCLES && checked_reg == CYCLES);
    #(HALF);
    $display("checked out_valid over %0d clk cycles", checked_clk);
    $display("checked s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_bresp s_axi_rvalid s_axi_rresp over %0d reg_clk cycles",
             checked_reg);
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown outputs", failures);
    $finish;
  end

  // A stop long after the last check keeps a stuck run from hanging.
  initial begin
    #(100 * 1000);
    $display("FOUR STATE FAIL: timeout");
    $finish;
  end

endmodule
