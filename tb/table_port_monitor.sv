// ============================================================================
// table_port_monitor.sv   Bus accesses against the first table read
// ============================================================================

`timescale 1ns/1ps

module table_port_monitor;

  bf_tb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================

  logic       clk;
  logic       clk_rst_n;
  logic       enable;
  logic       line_first;
  logic       line_active;
  logic       seq_read;
  logic [1:0] take;
  logic [1:0] write;
  logic [1:0] pin_read;
  logic [1:0] pin_write;
  logic [1:0] ack;
  logic [1:0] error;

  assign clk         = bench.clk;
  assign clk_rst_n   = bench.dut.rst_sync_n;
  assign enable      = bench.dut.acq_active;
  assign line_first  = bench.dut.u_sequencer.step_valid & bench.dut.u_sequencer.start_now;
  assign line_active = bench.dut.line_active;
  assign seq_read    = bench.dut.table_read;

  for (genvar number = 0; number < 2; number++) begin : g_probe
    assign take[number]      = bench.dut.g_table[number].u_table_port.take;
    assign write[number]     = bench.dut.g_table[number].u_table_port.bus_write;
    assign pin_read[number]  = bench.dut.g_table[number].u_table_port.pin_read;
    assign pin_write[number] = bench.dut.g_table[number].u_table_port.pin_write;
    assign ack[number]       = bench.dut.g_table[number].u_table_port.bus_ack;
    assign error[number]     = bench.dut.g_table[number].u_table_port.bus_error;
  end

  // ==========================================================================
  // Expected outcome
  // ==========================================================================

  // +meet_expect=bus makes the monitor expect the bus access to win over an
  // enabled line start, which must fail.
  string expect_order;
  int    meetings [2][2];       // [enable][write]
  int    takes;
  int    errors;
  logic  have_last;
  logic  last_enable;
  logic  last_line_first;
  logic  [1:0] last_take;
  logic  [1:0] last_write;

  initial begin
    if (!$value$plusargs("meet_expect=%s", expect_order))
      expect_order = "enable";
    takes     = 0;
    errors    = 0;
    have_last = 1'b0;
    foreach (meetings[i, j])
      meetings[i][j] = 0;
  end

  function automatic string access(logic write);
    return write ? "write" : "read";
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 10)
      $display("TABLE MEET ERROR at %0t: %s", $time, message);
  endfunction

  // Values are read between edges. A take seen now decides the SRAM pins and
  // the answer that are seen one cycle later.
  always @(negedge clk) begin
    logic performed;
    logic refused;
    logic bus_wins;

    if (clk_rst_n !== 1'b1) begin
      have_last = 1'b0;
    end else begin
      for (int number = 0; number < 2; number++) begin
        if ((pin_read[number] | pin_write[number]) & seq_read)
          fail($sformatf("table %0d: bus and sequencer access the SRAM in one cycle", number));
        if (!have_last || !last_take[number])
          continue;

        takes     = takes + 1;
        performed = pin_read[number] | pin_write[number];
        refused   = ack[number] & error[number] & !performed;
        bus_wins  = !last_enable || (expect_order == "bus" && last_line_first);
        if (last_line_first) begin
          meetings[last_enable][last_write[number]] = meetings[last_enable][last_write[number]] + 1;
          $display("TABLE MEET at %0t: table %0d %s taken beside a line start, enable %b", $time, number,
                   access(last_write[number]), last_enable);
        end

        if (bus_wins) begin
          if (!performed || pin_write[number] !== last_write[number])
            fail($sformatf("table %0d: %s taken with the enable at %b was not performed", number,
                           access(last_write[number]), last_enable));
          if (last_line_first && (seq_read || line_active))
            fail($sformatf("table %0d: the line started beside a performed access was acquired", number));
        end else begin
          if (!refused)
            fail($sformatf("table %0d: %s taken with the enable at 1 was not refused", number,
                           access(last_write[number])));
          if (last_line_first && !seq_read)
            fail($sformatf("table %0d: the line started beside a refused access made no table read", number));
        end
      end
      have_last = 1'b1;
    end

    last_enable     = enable;
    last_line_first = line_first;
    last_take       = take;
    last_write      = write;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    $display("TABLE MEET takes %0d, meetings with the enable at 1: %0d reads, %0d writes; at 0: %0d reads, %0d writes",
             takes, meetings[1][0], meetings[1][1], meetings[0][0], meetings[0][1]);
    if (errors > 0)
      $display("TABLE MEET FAIL: %0d errors (expected order: %s)", errors, expect_order);
    else if (takes == 0)
      $display("TABLE MEET FAIL: no table access was taken");
    else
      $display("TABLE MEET PASS: %0d accesses taken, %0d of them beside a line start",
               takes, meetings[1][0] + meetings[1][1] + meetings[0][0] + meetings[0][1]);
  end

endmodule
