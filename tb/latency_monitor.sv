// ============================================================================
// latency_monitor.sv   Buffer read to output latency of bf_top
// ============================================================================

`timescale 1ns/1ps

module latency_monitor;

  import bf_pkg::*;

  bf_tb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Port B of each sample buffer macro, lane 2t and 2t+1 in tile t
  logic [LANES-1:0]      read_request;
  logic [LANES-1:0][4:0] read_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign read_request[lane] = bench.dut.g_lane[lane].u_feeder.u_buffer.u_macro.B_MEN
                              & bench.dut.g_lane[lane].u_feeder.u_buffer.u_macro.B_REN;
    assign read_slot[lane]    = bench.dut.g_lane[lane].u_feeder.u_buffer.u_macro.B_ADDR[7:3];
  end

  // Clock, clk reset and output stream
  logic       clk;
  logic       clk_rst_n;
  logic       out_valid;
  logic [3:0] out_tag;

  assign clk       = bench.clk;
  assign clk_rst_n = bench.dut.rst_sync_n;
  assign out_valid = bench.dut.out_valid;
  assign out_tag   = bench.dut.out_tag;

  // ==========================================================================
  // Reads and sums
  // ==========================================================================

  // Reads of a subarray's last element, one entry for both lanes of a tile
  typedef struct {
    int at;
    int tag;
  } read_t;

  read_t last_reads[$];
  int    edges;
  int    reads;
  int    sums;
  int    matched;
  int    unmatched;
  int    mistagged;
  int    apart;
  int    cleared;
  int    worst;
  int    best;
  int    worst_tag;
  int    worst_edge;
  int    histogram  [0:63];
  int    messages;
  int    limit;                   // clk edges, last buffer read to out_*

  initial begin
    if (!$value$plusargs("latency_limit=%d", limit))
      limit = -1;
    edges      = 0;
    reads      = 0;
    sums       = 0;
    matched    = 0;
    unmatched  = 0;
    mistagged  = 0;
    apart      = 0;
    cleared    = 0;
    worst      = -1;
    best       = 1 << 30;
    worst_tag  = -1;
    worst_edge = -1;
    messages   = 0;
    foreach (histogram[i])
      histogram[i] = 0;
  end

  function automatic void report(string message);
    if (messages < 10)
      $display("LATENCY %s", message);
    messages = messages + 1;
  endfunction

  always @(posedge clk)
    edges = edges + 1;

  // Sample between edges. A request seen now is taken by the macro at the
  // next edge, and out_* seen now were written by the last edge.
  always @(negedge clk) begin
    logic last_a;
    logic last_b;

    if (clk_rst_n !== 1'b1) begin
      cleared = cleared + last_reads.size();
      last_reads.delete();
    end

    for (int tile = 0; tile < TILES; tile++) begin
      last_a = read_request[2*tile] === 1'b1 && read_slot[2*tile][2:0] == 3'd7;
      last_b = read_request[2*tile+1] === 1'b1 && read_slot[2*tile+1][2:0] == 3'd7;
      if (last_a != last_b || (last_a && read_slot[2*tile] != read_slot[2*tile+1])) begin
        report($sformatf("tile %0d: the lanes read slots %0d and %0d at edge %0d", tile, read_slot[2*tile],
                         read_slot[2*tile+1], edges + 1));
        apart = apart + 1;
      end else if (last_a) begin
        last_reads.push_back('{at: edges + 1, tag: SUBARRAYS * tile + int'(read_slot[2*tile][4:3])});
        reads = reads + 1;
      end
    end

    if (out_valid === 1'b1) begin
      sums = sums + 1;
      match_sum(int'(out_tag));
    end
  end

  // Reads of last elements come in the model's order of sums (period, then
  // subarray, then tile), because tile t reads 2t cycles after tile 0 and
  // groups are at least 8 cycles apart. Each sum is therefore matched to the
  // oldest read, and its tag must be the tag of that read.
  task automatic match_sum(int tag);
    read_t oldest;
    int    latency;

    if (last_reads.size() == 0 || last_reads[0].at > edges) begin
      report($sformatf("sum of tile %0d subarray %0d at edge %0d has no read", tag / SUBARRAYS, tag % SUBARRAYS,
                       edges));
      unmatched = unmatched + 1;
      return;
    end
    oldest = last_reads.pop_front();
    if (tag != oldest.tag) begin
      report($sformatf("sum at edge %0d has tag %0d, the read of edge %0d is of tag %0d", edges, tag, oldest.at,
                       oldest.tag));
      mistagged = mistagged + 1;
    end

    latency = edges - oldest.at;
    matched = matched + 1;
    if (latency >= 0 && latency < 64)
      histogram[latency] = histogram[latency] + 1;
    if (latency < best)
      best = latency;
    if (latency > worst) begin
      worst      = latency;
      worst_tag  = oldest.tag;
      worst_edge = edges;
    end
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    $display("LATENCY reads %0d, sums %0d, matched %0d, sums without a read %0d, reads without a sum %0d, wrong tag %0d, lanes apart %0d, cleared by reset %0d",
             reads, sums, matched, unmatched, last_reads.size(), mistagged, apart, cleared);
    for (int latency = 0; latency < 64; latency++)
      if (histogram[latency] > 0)
        $display("LATENCY %0d cycles: %0d sums", latency, histogram[latency]);
    if (matched > 0)
      $display("LATENCY largest %0d cycles (tile %0d subarray %0d, output at edge %0d), smallest %0d, limit %0d",
               worst, worst_tag / SUBARRAYS, worst_tag % SUBARRAYS, worst_edge, best, limit);

    if (limit < 0)
      $display("LATENCY FAIL: no +latency_limit given");
    else if (sums == 0 || matched == 0)
      $display("LATENCY FAIL: no sum was matched to its buffer read");
    else if (matched < sums)
      $display("LATENCY FAIL: %0d of %0d sums matched to their buffer reads", matched, sums);
    else if (last_reads.size() > 0)
      $display("LATENCY FAIL: %0d buffer reads of a last element without a sum", last_reads.size());
    else if (mistagged > 0)
      $display("LATENCY FAIL: %0d sums with the tag of another subarray", mistagged);
    else if (apart > 0)
      $display("LATENCY FAIL: the two lanes of a tile read apart %0d times", apart);
    else if (worst > limit)
      $display("LATENCY FAIL: %0d cycles from buffer read to output, at most %0d", worst, limit);
    else
      $display("LATENCY PASS: %0d cycles from buffer read to output, at most %0d", worst, limit);
  end

endmodule
