// ============================================================================
// bf_sequencer.sv   Frame counters, line state and table reads
// ============================================================================

module bf_sequencer
  import bf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Line start and registered sample valid
  input  logic             tx_line_start,
  input  logic             step_valid,

  // Register bus
  input  logic             acq_enable,
  input  logic [7:2][15:0] zone_start,
  output logic             acq_active,
  output logic             line_active,

  // Buffer write at edge 3
  output logic             write_step,
  output logic [4:0]       write_slot,
  output logic [2:0]       write_pointer,

  // Delay-table read at edge 3
  output logic             table_read,
  output logic [7:0]       table_index,

  // Feed word at edge 4
  output logic             feed_step,
  output logic             feed_first,
  output logic [4:0]       feed_slot,
  output logic [2:0]       feed_write_pointer,
  output logic [2:0]       feed_history
);

  localparam logic [4:0] LAST_SLOT = 5'(SLOTS - 1);

  // ==========================================================================
  // Port register and line start request
  // ==========================================================================

  logic line_start_port;
  logic start_pending;
  logic start_now;

  assign start_now = line_start_port | start_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_port <= 1'b0;
      start_pending   <= 1'b0;
    end else begin
      line_start_port <= tx_line_start;
      if (step_valid) begin
        start_pending <= 1'b0;
      end else if (line_start_port) begin
        start_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Zone of the next period
  // ==========================================================================

  // The zone is found one period ahead from a register that holds the next
  // period, so the compare against the zone registers has a whole cycle and
  // never follows the period increment.
  logic [15:0] period_next;
  logic [15:0] period_after;
  logic [2:0]  zone_count;
  logic [2:0]  zone_next;

  assign period_after = (period_next == 16'hFFFF) ? period_next : period_next + 16'd1;

  always_comb begin
    zone_count = 3'd1;
    for (int zone = 2; zone <= 7; zone++) begin
      if (period_next >= zone_start[zone]) begin
        zone_count = zone_count + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Frame registers
  // ==========================================================================

  logic       step;
  logic [4:0] slot;
  logic [2:0] pointer;
  logic       first;
  logic [2:0] history;
  logic [2:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= 1'b0;
      slot        <= '0;
      pointer     <= '0;
      period_next <= 16'd1;
      first       <= 1'b1;
      history     <= '0;
      entry       <= '0;
      zone_next   <= 3'd1;
    end else begin
      step        <= step_valid;
      zone_next   <= zone_count;
      if (step_valid) begin
        if (start_now) begin
          slot        <= '0;
          pointer     <= pointer + 3'd1;
          period_next <= 16'd1;
          first       <= 1'b1;
          history     <= '0;
          entry       <= '0;
        end else if (slot == LAST_SLOT) begin
          slot        <= '0;
          pointer     <= pointer + 3'd1;
          period_next <= period_after;
          first       <= 1'b0;
          history     <= (history == 3'd7) ? history : history + 3'd1;
          entry       <= zone_next;
        end else begin
          slot <= slot + 5'd1;
        end
      end
    end
  end

  assign write_step    = step;
  assign write_slot    = slot;
  assign write_pointer = pointer;

  // ==========================================================================
  // Acquisition enable and line state
  // ==========================================================================

  // One register decides the table ports and the line state, so a bus access
  // and a sequencer read of a table never meet.
  logic acquired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_active  <= 1'b0;
      line_active <= 1'b0;
      acquired    <= 1'b0;
    end else begin
      acq_active <= acq_enable;
      acquired   <= step_valid & acq_active & (start_now | line_active);
      if (!acq_active) begin
        line_active <= 1'b0;
      end else if (step_valid & start_now) begin
        line_active <= 1'b1;
      end
    end
  end

  assign table_read  = acquired;
  assign table_index = {entry, slot};

  // ==========================================================================
  // Feed alignment with the table read data
  // ==========================================================================

  logic       align_step;
  logic       align_first;
  logic [4:0] align_slot;
  logic [2:0] align_pointer;
  logic [2:0] align_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_step <= 1'b0;
      feed_step  <= 1'b0;
    end else begin
      align_step <= acquired;
      feed_step  <= align_step;
    end
  end

  always_ff @(posedge clk) begin
    align_first        <= first;
    align_slot         <= slot;
    align_pointer      <= pointer;
    align_history      <= history;
    feed_first         <= align_first;
    feed_slot          <= align_slot;
    feed_write_pointer <= align_pointer;
    feed_history       <= align_history;
  end

endmodule
