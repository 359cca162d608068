// ============================================================================
// bf_regs.sv   AXI4-Lite register bus and table window
// ============================================================================

module bf_regs
  import bf_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     clk_rst_n,

  // AXI4-Lite slave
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

  // Control and status
  output logic                     acq_enable,
  output logic [7:2][15:0]         zone_start,
  input  logic                     acq_active,
  input  logic                     line_active,

  // Delay-table window
  output logic [1:0]               table_request,
  output logic                     table_write,
  output logic [7:0]               table_index,
  output logic                     table_half,
  output logic [31:0]              table_write_data,
  output logic [3:0]               table_write_strobe,
  input  logic [1:0]               table_ack,
  input  logic [1:0]               table_error,
  input  logic [1:0][31:0]         table_read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    TABLE_WAIT,
    RESPOND
  } state_t;

  state_t state;

  // ==========================================================================
  // Accepted access
  // ==========================================================================

  logic                       access_write;
  logic [AXI_ADDR_BITS-1:2]   access_address;
  logic [31:0]                access_data;
  logic [3:0]                 access_strobe;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [AXI_ADDR_BITS-1:0]   address_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign address_in = access_write ? s_axi_awaddr : s_axi_araddr;

  always_ff @(posedge reg_clk) begin
    if (state == ACCEPT) begin
      access_address <= address_in[AXI_ADDR_BITS-1:2];
      access_data    <= s_axi_wdata;
      access_strobe  <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Address decode and register read
  // ==========================================================================

  logic        table_access;
  logic        table_select;
  logic        register_page;
  logic [2:0]  register_number;
  logic [31:0] register_value;
  logic        register_error;

  assign table_access    = access_address[12];
  assign table_select    = access_address[11];
  assign register_page   = (access_address[11:5] == '0);
  assign register_number = access_address[4:2];

  always_comb begin
    register_value = '0;
    register_error = 1'b0;
    if (!register_page) begin
      register_error = 1'b1;
    end else if (register_number == 3'd0) begin
      register_value = {31'h0, acq_enable};
    end else if (register_number == 3'd1) begin
      register_value = {30'h0, line_active, acq_active};
      register_error = access_write;
    end else begin
      register_error = access_write & acq_enable;
      for (int zone = 2; zone <= 7; zone++) begin
        if (register_number == 3'(zone)) begin
          register_value = {16'h0, zone_start[zone]};
        end
      end
    end
  end

  // Table request fields stay as accepted until the table port answers
  assign table_write        = access_write;
  assign table_index        = access_address[10:3];
  assign table_half         = access_address[2];
  assign table_write_data   = access_data;
  assign table_write_strobe = access_strobe;

  // ==========================================================================
  // Answer
  // ==========================================================================

  // clk_ready is the synchronized clk reset, read on reg_clk as data (both
  // clocks come from one generator, so this is a timed path). A ready is
  // raised only with it, and a table access that loses it is answered with
  // SLVERR at once. A late ack from the table port is then ignored.
  logic        clk_ready;
  logic [1:0]  ack;
  logic [1:0]  ack_error;
  logic [1:0][31:0] ack_data;
  logic        finish;
  logic        answer_error;
  logic [31:0] answer_data;

  // The answer of a table port is registered before any logic, because it
  // comes from the far end of the south band in one clk period.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ack <= '0;
    end else begin
      ack <= table_ack;
    end
  end

  always_ff @(posedge reg_clk) begin
    ack_error <= table_error;
    ack_data  <= table_read_data;
  end

  assign clk_ready = clk_rst_n;

  always_comb begin
    finish       = 1'b0;
    answer_error = 1'b0;
    answer_data  = '0;
    if (state == EXECUTE) begin
      if (!table_access) begin
        finish       = 1'b1;
        answer_error = register_error;
        answer_data  = register_value;
      end else if (!clk_ready) begin
        finish       = 1'b1;
        answer_error = 1'b1;
      end
    end else if (state == TABLE_WAIT) begin
      if (!clk_ready) begin
        finish       = 1'b1;
        answer_error = 1'b1;
      end else if (ack[table_select]) begin
        finish       = 1'b1;
        answer_error = ack_error[table_select];
        if (!ack_error[table_select]) begin
          answer_data = ack_data[table_select];
        end
      end
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  logic       write_ready;
  logic       read_ready;
  logic       write_respond;
  logic       read_respond;
  logic [1:0] response;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state         <= IDLE;
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      access_write  <= 1'b0;
      table_request <= '0;
      write_respond <= 1'b0;
      read_respond  <= 1'b0;
      response      <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      case (state)

        // Write first when both directions are valid
        IDLE: begin
          if (clk_ready & s_axi_awvalid & s_axi_wvalid) begin
            write_ready  <= 1'b1;
            access_write <= 1'b1;
            state        <= ACCEPT;
          end else if (clk_ready & s_axi_arvalid) begin
            read_ready   <= 1'b1;
            access_write <= 1'b0;
            state        <= ACCEPT;
          end
        end

        ACCEPT: begin
          write_ready <= 1'b0;
          read_ready  <= 1'b0;
          state       <= EXECUTE;
        end

        // Start the table handshake once the last ack has fallen
        EXECUTE: begin
          if (table_access & clk_ready & !ack[table_select]) begin
            table_request[table_select] <= 1'b1;
            state                       <= TABLE_WAIT;
          end
        end

        RESPOND: begin
          if ((write_respond & s_axi_bready) | (read_respond & s_axi_rready)) begin
            write_respond <= 1'b0;
            read_respond  <= 1'b0;
            state         <= IDLE;
          end
        end

        // TABLE_WAIT is ended by the answer below
        default: begin
        end

      endcase

      if (finish) begin
        table_request <= '0;
        response      <= answer_error ? SLVERR : OKAY;
        s_axi_rdata   <= answer_data;
        write_respond <= access_write;
        read_respond  <= !access_write;
        state         <= RESPOND;
      end
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic        register_store;
  logic [15:0] zone_write;

  assign register_store = (state == EXECUTE) & !table_access & access_write & !register_error;

  // Bytes without a strobe keep the value read back
  assign zone_write[15:8] = access_strobe[1] ? access_data[15:8] : register_value[15:8];
  assign zone_write[7:0]  = access_strobe[0] ? access_data[7:0]  : register_value[7:0];

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acq_enable <= 1'b0;
      zone_start <= {6{16'hFFFF}};
    end else if (register_store) begin
      if (register_number == 3'd0 && access_strobe[0]) begin
        acq_enable <= access_data[0];
      end
      for (int zone = 2; zone <= 7; zone++) begin
        if (register_number == 3'(zone)) begin
          zone_start[zone] <= zone_write;
        end
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid  = write_respond;
  assign s_axi_bresp   = response;
  assign s_axi_rvalid  = read_respond;
  assign s_axi_rresp   = response;

endmodule
