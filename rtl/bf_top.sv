// ============================================================================
// bf_top.sv   Morondava-BF receive beamformer top level
// ============================================================================

module bf_top
  import bf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reg_clk,
  input  logic                     rst_n,
  input  logic                     reg_rst_n,
  input  logic [16*LANES-1:0]      adc_data,
  input  logic                     adc_valid,
  input  logic                     tx_line_start,
  output logic [31:0]              out_iq,
  output logic [3:0]               out_tag,
  output logic                     out_valid,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  output logic [1:0]               s_axi_bresp,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  input  logic [AXI_ADDR_BITS-1:0] s_axi_araddr,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The register bus also samples the clk reset as data, to hold off
  // transfers until the clk domain has left reset.
  /* verilator lint_off SYNCASYNCNET */
  logic             rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             reg_rst_sync_n;
  logic [TILES-1:0] tile_rst_n;

  bf_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  bf_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  bf_reset_fanout #(
    .COPIES (TILES)
  ) u_tile_reset (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .test_mode  (test_mode),
    .tile_rst_n (tile_rst_n)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic                acq_enable;
  logic [7:2][15:0]    zone_start;
  logic                acq_active;
  logic                line_active;
  logic [1:0]          table_request;
  logic                table_write;
  logic [7:0]          table_index;
  logic                table_half;
  logic [31:0]         table_write_data;
  logic [3:0]          table_write_strobe;
  logic [1:0]          table_ack;
  logic [1:0]          table_error;
  logic [1:0][31:0]    table_read_data;

  bf_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_sync_n),
    .clk_rst_n          (rst_sync_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .acq_enable         (acq_enable),
    .zone_start         (zone_start),
    .acq_active         (acq_active),
    .line_active        (line_active),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_half         (table_half),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_ack          (table_ack),
    .table_error        (table_error),
    .table_read_data    (table_read_data)
  );

  // ==========================================================================
  // Sample valid and sequencer
  // ==========================================================================

  logic       step_valid;
  logic       write_step;
  logic [4:0] write_slot;
  logic [2:0] write_pointer;
  logic       table_read;
  logic [7:0] seq_index;
  logic       feed_step;
  logic       feed_first;
  logic [4:0] feed_slot;
  logic [2:0] feed_write_pointer;
  logic [2:0] feed_history;

  bf_valid_tree u_valid (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .adc_valid  (adc_valid),
    .step_valid (step_valid)
  );

  bf_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .tx_line_start      (tx_line_start),
    .step_valid         (step_valid),
    .acq_enable         (acq_enable),
    .zone_start         (zone_start),
    .acq_active         (acq_active),
    .line_active        (line_active),
    .write_step         (write_step),
    .write_slot         (write_slot),
    .write_pointer      (write_pointer),
    .table_read         (table_read),
    .table_index        (seq_index),
    .feed_step          (feed_step),
    .feed_first         (feed_first),
    .feed_slot          (feed_slot),
    .feed_write_pointer (feed_write_pointer),
    .feed_history       (feed_history)
  );

  // ==========================================================================
  // Delay tables and feeds
  // ==========================================================================

  // Table 0 serves tiles 0 and 1, table 1 tiles 2 and 3
  logic [1:0][63:0]       table_data;
  logic [TILES-1:0]       tile_step;
  logic [TILES-1:0]       tile_first;
  logic [TILES-1:0][4:0]  tile_slot;
  logic [TILES-1:0][2:0]  tile_write_pointer;
  logic [TILES-1:0][2:0]  tile_history;
  logic [TILES-1:0][15:0] tile_inc_a;
  logic [TILES-1:0][15:0] tile_inc_b;

  for (genvar table_number = 0; table_number < 2; table_number++) begin : g_table

    bf_table_port u_table_port (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .acq_active       (acq_active),
      .seq_read         (table_read),
      .seq_index        (seq_index),
      .table_data       (table_data[table_number]),
      .bus_request      (table_request[table_number]),
      .bus_write        (table_write),
      .bus_index        (table_index),
      .bus_half         (table_half),
      .bus_write_data   (table_write_data),
      .bus_write_strobe (table_write_strobe),
      .bus_ack          (table_ack[table_number]),
      .bus_error        (table_error[table_number]),
      .bus_read_data    (table_read_data[table_number])
    );

    bf_feed_delay #(
      .FIRST_TILE (2 * table_number)
    ) u_feed (
      .clk                (clk),
      .rst_n              (rst_sync_n),
      .step               (feed_step),
      .first              (feed_first),
      .slot               (feed_slot),
      .write_pointer      (feed_write_pointer),
      .history            (feed_history),
      .table_data         (table_data[table_number]),
      .near_step          (tile_step[2*table_number]),
      .near_first         (tile_first[2*table_number]),
      .near_slot          (tile_slot[2*table_number]),
      .near_write_pointer (tile_write_pointer[2*table_number]),
      .near_history       (tile_history[2*table_number]),
      .near_inc_a         (tile_inc_a[2*table_number]),
      .near_inc_b         (tile_inc_b[2*table_number]),
      .far_step           (tile_step[2*table_number+1]),
      .far_first          (tile_first[2*table_number+1]),
      .far_slot           (tile_slot[2*table_number+1]),
      .far_write_pointer  (tile_write_pointer[2*table_number+1]),
      .far_history        (tile_history[2*table_number+1]),
      .far_inc_a          (tile_inc_a[2*table_number+1]),
      .far_inc_b          (tile_inc_b[2*table_number+1])
    );

  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lane 2t is read as lane a of tile t and lane 2t+1 as lane b
  logic [LANES-1:0]       read_enable;
  logic [LANES-1:0][7:0]  read_address;
  logic [LANES-1:0][15:0] read_sample;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bf_feeder u_feeder (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .adc_data      (adc_data[16*lane +: 16]),
      .write_step    (write_step),
      .write_slot    (write_slot),
      .write_pointer (write_pointer),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_sample   (read_sample[lane])
    );
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [TILES-1:0]       sum_valid;
  logic [TILES-1:0][31:0] sum_iq;
  logic [TILES-1:0][1:0]  sum_sub;

  bf_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .feed_step  (tile_step[0]),
    .feed_first (tile_first[0]),
    .feed_slot  (tile_slot[0]),
    .feed_wptr  (tile_write_pointer[0]),
    .feed_hist  (tile_history[0]),
    .feed_inc_a (tile_inc_a[0]),
    .feed_inc_b (tile_inc_b[0]),
    .smp_a      (read_sample[0]),
    .smp_b      (read_sample[1]),
    .rd_en_a    (read_enable[0]),
    .rd_en_b    (read_enable[1]),
    .rd_addr_a  (read_address[0]),
    .rd_addr_b  (read_address[1]),
    .sum_valid  (sum_valid[0]),
    .sum_iq     (sum_iq[0]),
    .sum_sub    (sum_sub[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  bf_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .feed_step  (tile_step[1]),
    .feed_first (tile_first[1]),
    .feed_slot  (tile_slot[1]),
    .feed_wptr  (tile_write_pointer[1]),
    .feed_hist  (tile_history[1]),
    .feed_inc_a (tile_inc_a[1]),
    .feed_inc_b (tile_inc_b[1]),
    .smp_a      (read_sample[2]),
    .smp_b      (read_sample[3]),
    .rd_en_a    (read_enable[2]),
    .rd_en_b    (read_enable[3]),
    .rd_addr_a  (read_address[2]),
    .rd_addr_b  (read_address[3]),
    .sum_valid  (sum_valid[1]),
    .sum_iq     (sum_iq[1]),
    .sum_sub    (sum_sub[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  bf_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .feed_step  (tile_step[2]),
    .feed_first (tile_first[2]),
    .feed_slot  (tile_slot[2]),
    .feed_wptr  (tile_write_pointer[2]),
    .feed_hist  (tile_history[2]),
    .feed_inc_a (tile_inc_a[2]),
    .feed_inc_b (tile_inc_b[2]),
    .smp_a      (read_sample[4]),
    .smp_b      (read_sample[5]),
    .rd_en_a    (read_enable[4]),
    .rd_en_b    (read_enable[5]),
    .rd_addr_a  (read_address[4]),
    .rd_addr_b  (read_address[5]),
    .sum_valid  (sum_valid[2]),
    .sum_iq     (sum_iq[2]),
    .sum_sub    (sum_sub[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  bf_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .feed_step  (tile_step[3]),
    .feed_first (tile_first[3]),
    .feed_slot  (tile_slot[3]),
    .feed_wptr  (tile_write_pointer[3]),
    .feed_hist  (tile_history[3]),
    .feed_inc_a (tile_inc_a[3]),
    .feed_inc_b (tile_inc_b[3]),
    .smp_a      (read_sample[6]),
    .smp_b      (read_sample[7]),
    .rd_en_a    (read_enable[6]),
    .rd_en_b    (read_enable[7]),
    .rd_addr_a  (read_address[6]),
    .rd_addr_b  (read_address[7]),
    .sum_valid  (sum_valid[3]),
    .sum_iq     (sum_iq[3]),
    .sum_sub    (sum_sub[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // ==========================================================================
  // Output stream
  // ==========================================================================

  bf_collector u_collector (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .sum_valid (sum_valid),
    .sum_iq    (sum_iq),
    .sum_sub   (sum_sub),
    .out_valid (out_valid),
    .out_iq    (out_iq),
    .out_tag   (out_tag)
  );

endmodule
