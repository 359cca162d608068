// ============================================================================
// bf_tb.sv   Self-checking testbench of bf_top
// ============================================================================

`timescale 1ns/1ps

module bf_tb;

  import bf_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          LINE_GAP     = 13;      // idle port cycles between lines
  localparam int          OUT_LATENCY  = 18;      // slot 8j+7 sample to out_* of tile 0
  localparam int          DRAIN        = 21;
  localparam int          RST_EDGES    = 8;       // rst_n, clk edges
  localparam int          REG_EDGES    = 4;       // reg_rst_n, reg_clk edges
  localparam int          WINDOW_EDGES = 2;       // reg_clk edges after a reset fall that may still accept
  localparam int          ACQ_SETTLE   = 16;
  localparam int          MAX_LINES    = 64;
  localparam int          MAX_SAMPLES  = 1 << 17;
  localparam int          MAX_SUMS     = 1 << 16;
  localparam int          AXI_TIMEOUT  = 64;      // reg_clk cycles
  localparam int          MAX_MESSAGES = 60;
  localparam int          LONG_ZONE    = 2048;    // zone 2 of the long line, the first period with bit 11
  localparam int          LONG_AFTER   = 6;       // periods of the long line in zone 2
  localparam int          MODE_RESETS  = 4;       // rst_n pulses of the testmode run

  localparam int          OKAY         = 0;
  localparam int          SLVERR       = 2;
  localparam int          ABORTED      = -1;

  localparam logic [12:0] CTRL         = 13'h0000;
  localparam logic [12:0] STATUS       = 13'h0004;
  localparam logic [12:0] ZONE_BASE    = 13'h0008;
  localparam logic [12:0] TABLE_BASE   = 13'h1000;

  // Bus states
  localparam int          IDLE_BUS     = 0;
  localparam int          WRITE        = 1;
  localparam int          READ         = 2;

  // Kinds of expected sums
  localparam int          MUST         = 0;
  localparam int          CUT_ACQ      = 1;       // an acquisition stop may end the line here
  localparam int          CUT_RESET    = 2;       // a clk reset may end every sum here

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic reg_clk;
  int   cycle;
  real  period_ns;

  // reg_clk toggles on every clk rising edge, so it rises on odd cycles
  initial begin
    clk     = 1'b0;
    reg_clk = 1'b0;
    cycle   = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.1428;
    forever begin
      #(period_ns / 2.0);
      cycle   = cycle + 1;
      clk     = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   rst_n;
  logic                   reg_rst_n;
  logic [127:0]           adc_data;
  logic                   adc_valid;
  logic                   tx_line_start;
  wire  [31:0]            out_iq;
  wire  [3:0]             out_tag;
  wire                    out_valid;
  logic [12:0]            s_axi_awaddr;
  logic                   s_axi_awvalid;
  wire                    s_axi_awready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_wvalid;
  wire                    s_axi_wready;
  wire  [1:0]             s_axi_bresp;
  wire                    s_axi_bvalid;
  logic                   s_axi_bready;
  logic [12:0]            s_axi_araddr;
  logic                   s_axi_arvalid;
  wire                    s_axi_arready;
  wire  [31:0]            s_axi_rdata;
  wire  [1:0]             s_axi_rresp;
  wire                    s_axi_rvalid;
  logic                   s_axi_rready;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  bf_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .tx_line_start (tx_line_start),
    .out_iq        (out_iq),
    .out_tag       (out_tag),
    .out_valid     (out_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic         valid;
    logic         start;
    logic [127:0] data;
    int           line;      // case line, or -1 for free samples
    int           index;     // sample index within the line
  } port_t;

  port_t stim_q[$];

  logic  start_pending;
  int    line_inst;           // line starts that took effect
  int    cur_line;
  int    cur_index;
  logic  cur_acquired;
  logic  have_last;
  int    last_valid_cycle;
  logic  acq_expect;          // the enable that a line start will find
  int    acq_settled;         // first port cycle in which acq_expect holds
  int    clk_quiet_until;     // no line start before this port cycle
  logic  stop_armed;
  int    stop_lo;
  int    stop_hi;
  int    cut_inst;
  logic  ignore_outputs;
  int    port_samples;

  typedef struct {
    int          due;
    int          src;
    logic [31:0] iq;
    logic [3:0]  tag;
    int          kind;
    int          inst;
    int          line;
    int          index;
  } sum_t;

  sum_t        exp_q[$];
  logic        checking;
  logic [31:0] hold_iq;
  logic [3:0]  hold_tag;
  int          purge_at;
  int          expected_total;
  int          sums_matched;
  int          sums_cut;
  int          fig_inst;
  int          fig_first;
  int          fig_last;
  int          fig_count;
  longint      fig_span;
  longint      fig_steps;

  // Register model
  logic        ctrl_shadow;
  logic [15:0] zone_shadow  [0:5];
  logic [63:0] table_shadow [0:511];
  logic        table_known  [0:511];

  // Bus master and monitor
  logic        axi_abort;            // master drops every valid while reg_rst_n is low
  int          axi_epoch;            // reg_clk resets so far
  int          last_release_cycle;
  logic        axi_checking;
  int          axi_busy;
  logic        aw_seen;
  logic        w_seen;
  logic        b_wait;
  logic        r_wait;
  logic [1:0]  b_last_resp;
  logic [1:0]  r_last_resp;
  logic [31:0] r_last_data;
  int          reg_low;               // reg_clk edges with reg_rst_n low
  int          rst_low;               // clk edges with rst_n low
  int          rst_low_reg;           // reg_clk edges with rst_n low
  int          write_accept_cycle;
  int          read_accept_cycle;
  int          b_cycle;
  int          r_cycle;
  int          b_first_cycle;
  int          r_first_cycle;
  int          accepts;

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          errors;
  int unsigned rng_state;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= MAX_MESSAGES)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == MAX_MESSAGES + 1)
      $display("ERROR cycle %0d: further errors are counted only", cycle);
  endfunction

  function automatic int unsigned rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [127:0] noise();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_name;
  logic [31:0]  meta        [0:3];
  logic [63:0]  tables      [0:511];
  logic [15:0]  zones       [0:5];
  logic [31:0]  line_words  [0:2*MAX_LINES-1];
  logic [127:0] samples     [0:MAX_SAMPLES-1];
  logic [35:0]  sums        [0:MAX_SUMS-1];
  int           lines;
  int           line_samples[MAX_LINES];
  int           line_sums   [MAX_LINES];
  int           sample_base [MAX_LINES];
  int           sum_base    [MAX_LINES];

  task automatic load_case(string name);
    string folder;
    int    total_samples;
    int    total_sums;

    folder    = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta[i])
      meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "tables.hex"}, tables);
    $readmemh({folder, "zones.hex"}, zones);
    $readmemh({folder, "lines.hex"}, line_words);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "sums.hex"}, sums);

    if (meta[0] != ELEMENTS)
      fail($sformatf("case %s is for ELEMENTS = %0d, the design has %0d", name, meta[0], ELEMENTS));
    lines = int'(meta[1]);
    if (lines < 1 || lines > MAX_LINES || meta[2] > MAX_SAMPLES || meta[3] > MAX_SUMS) begin
      fail($sformatf("case %s: meta.hex gives %0d lines, %0d samples, %0d sums", name, meta[1], meta[2], meta[3]));
      lines = 0;
    end

    total_samples = 0;
    total_sums    = 0;
    for (int line = 0; line < lines; line++) begin
      line_samples[line] = int'(line_words[2*line]);
      line_sums[line]    = int'(line_words[2*line + 1]);
      sample_base[line]  = total_samples;
      sum_base[line]     = total_sums;
      total_samples      = total_samples + line_samples[line];
      total_sums         = total_sums + line_sums[line];
      if (line_sums[line] != TILES * (line_samples[line] / 8))
        fail($sformatf("case %s line %0d: %0d samples give %0d sums, lines.hex says %0d",
                       name, line, line_samples[line], TILES * (line_samples[line] / 8), line_sums[line]));
    end
    if (total_samples != int'(meta[2]) || total_sums != int'(meta[3]))
      fail($sformatf("case %s: lines.hex adds up to %0d samples and %0d sums, meta.hex says %0d and %0d",
                     name, total_samples, total_sums, meta[2], meta[3]));
    $display("case %s: %0d lines, %0d samples, %0d sums", name, lines, total_samples, total_sums);
  endtask

  // ==========================================================================
  // Line model and stimulus
  // ==========================================================================

  // The long line repeats the first period of its case line. Samples repeat
  // every period and zone 1 adds nothing, so its period n gives the sums of
  // case period min(n, Z - 1) before zone 2 and of Z + n - LONG_ZONE in it,
  // where Z is the case's own start of zone 2.
  logic long_line;

  function automatic int case_index(int index);
    return long_line ? index % SLOTS : index;
  endfunction

  function automatic int case_period(int period);
    if (!long_line)
      return period;
    if (period >= LONG_ZONE)
      return int'(zones[0]) + period - LONG_ZONE;
    return (period < int'(zones[0])) ? period : int'(zones[0]) - 1;
  endfunction

  function automatic port_t idle_port(logic start);
    port_t p;
    p.valid = 1'b0;
    p.start = start;
    p.data  = noise();
    p.line  = -1;
    p.index = -1;
    return p;
  endfunction

  function automatic void push_idle(int count);
    for (int i = 0; i < count; i++)
      stim_q.push_back(idle_port(1'b0));
  endfunction

  function automatic void push_sample(int line, int index, logic start);
    port_t p;
    p.valid = 1'b1;
    p.start = start;
    p.data  = samples[sample_base[line] + case_index(index)];
    p.line  = line;
    p.index = index;
    stim_q.push_back(p);
  endfunction

  // Line with idle cycles drops[i] before sample i and line start requests
  // at the offsets in starts (0 is the cycle of sample 0, -1 the one before).
  function automatic void push_line_plan(int line, int count, int drops[], int starts[$]);
    port_t p;
    for (int i = -drops[0]; i < 0; i++) begin
      p = idle_port(1'b0);
      foreach (starts[k])
        if (starts[k] == i)
          p.start = 1'b1;
      stim_q.push_back(p);
    end
    for (int index = 0; index < count; index++) begin
      if (index > 0)
        push_idle(drops[index]);
      p.valid = 1'b1;
      p.start = 1'b0;
      p.data  = samples[sample_base[line] + case_index(index)];
      p.line  = line;
      p.index = index;
      if (index == 0)
        foreach (starts[k])
          if (starts[k] == 0)
            p.start = 1'b1;
      stim_q.push_back(p);
    end
  endfunction

  function automatic void push_line(int line, int gap = LINE_GAP, int start = 0, int count = -1);
    int drops[];
    int starts[$];
    if (count < 0)
      count = line_samples[line];
    drops    = new[max_int(count, 1)];
    drops[0] = gap;
    starts.push_back(start);
    push_line_plan(line, count, drops, starts);
  endfunction

  // Sums of one sample that completes a subarray
  function automatic void expect_sums(int line, int index, int c);
    int   slot;
    int   period;
    int   subarray;
    int   number;
    sum_t e;

    slot = index % SLOTS;
    if (slot % 8 != 7)
      return;
    period   = case_period(index / SLOTS);
    subarray = slot / 8;
    for (int tile = 0; tile < TILES; tile++) begin
      number = (period * SUBARRAYS + subarray) * TILES + tile;
      if (number >= line_sums[line]) begin
        fail($sformatf("case %s line %0d has no sum %0d", case_name, line, number));
        continue;
      end
      e.due   = c + OUT_LATENCY + 2 * tile;
      e.src   = c;
      e.iq    = sums[sum_base[line] + number][31:0];
      e.tag   = sums[sum_base[line] + number][35:32];
      e.kind  = (stop_armed && c >= stop_lo) ? CUT_ACQ : MUST;
      e.inst  = line_inst;
      e.line  = line;
      e.index = number;
      if (e.tag != 4'(tile * 4 + subarray))
        fail($sformatf("case %s line %0d sum %0d has tag %h, expected %h", case_name, line, number, e.tag,
                       4'(tile * 4 + subarray)));
      // at most one sum per cycle in the schedule
      assert (exp_q.size() == 0 || exp_q[$].due < e.due)
        else fail($sformatf("two sums due in cycle %0d", e.due));
      exp_q.push_back(e);
      expected_total = expected_total + 1;
    end
  endfunction

  // Line state as the specification defines it, followed port cycle by port cycle
  function automatic void follow_port(port_t p, int c);
    if (p.start)
      start_pending = 1'b1;
    if (!p.valid)
      return;

    port_samples = port_samples + 1;
    if (stop_armed && c > stop_hi) begin
      cur_acquired = 1'b0;
      stop_armed   = 1'b0;
    end

    if (start_pending) begin
      // gap rule on the bench's own stimulus
      assert (!have_last || c - last_valid_cycle - 1 >= LINE_GAP)
        else fail($sformatf("bench stimulus: only %0d idle cycles between lines", c - last_valid_cycle - 1));
      if (p.line >= 0 && p.index != 0)
        fail($sformatf("bench stimulus: line %0d starts at sample %0d", p.line, p.index));
      if (c < clk_quiet_until)
        fail("bench stimulus: line start too soon after a clk reset");
      if (stop_armed)
        fail("bench stimulus: line start inside an acquisition stop window");
      if (acq_expect && c < acq_settled)
        fail("bench stimulus: line start too soon after enabling acquisition");
      line_inst     = line_inst + 1;
      cur_acquired  = acq_expect;
      start_pending = 1'b0;
      if (cur_acquired && p.line < 0 && !ignore_outputs)
        fail("bench stimulus: free samples acquired while outputs are checked");
    end else if (p.line >= 0 && (p.line != cur_line || p.index != cur_index + 1)) begin
      fail($sformatf("bench stimulus: sample %0d of line %0d follows sample %0d of line %0d",
                     p.index, p.line, cur_index, cur_line));
    end

    cur_line         = p.line;
    cur_index        = p.index;
    have_last        = 1'b1;
    last_valid_cycle = c;
    if (cur_acquired && p.line >= 0 && cut_inst != line_inst)
      expect_sums(p.line, p.index, c);
  endfunction

  // Port cycle c is driven at the falling edge before rising edge c
  always @(negedge clk) begin
    port_t p;
    if (stim_q.size() > 0)
      p = stim_q.pop_front();
    else
      p = idle_port(1'b0);
    adc_valid     = p.valid;
    tx_line_start = p.start;
    adc_data      = p.data;
    follow_port(p, cycle + 1);
  end

  // Acquisition ends near port cycle at: sums from samples at or after
  // at + lo may be missing, none after at + hi may arrive.
  function automatic void stop_acquisition(int at, int lo, int hi);
    sum_t keep[$];
    stop_armed = 1'b1;
    stop_lo    = at + lo;
    stop_hi    = at + hi;
    foreach (exp_q[i]) begin
      if (exp_q[i].inst == line_inst && exp_q[i].src > stop_hi)
        continue;
      if (exp_q[i].inst == line_inst && exp_q[i].src >= stop_lo && exp_q[i].kind == MUST)
        exp_q[i].kind = CUT_ACQ;
      keep.push_back(exp_q[i]);
    end
    exp_q = keep;
    if (cycle + 1 > stop_hi) begin
      cur_acquired = 1'b0;
      stop_armed   = 1'b0;
    end
  endfunction

  function automatic void note_clk_reset(int at);
    foreach (exp_q[i])
      exp_q[i].kind = CUT_RESET;
    cur_acquired    = 1'b0;
    start_pending   = 1'b0;
    have_last       = 1'b0;
    stop_armed      = 1'b0;
    purge_at        = at + RST_EDGES;
    clk_quiet_until = 1 << 30;
  endfunction

  function automatic void note_clk_release(int at);
    clk_quiet_until = at + ACQ_SETTLE;
    acq_settled     = max_int(acq_settled, at + ACQ_SETTLE);
  endfunction

  function automatic void note_reg_reset(int at);
    if (acq_expect || cur_acquired)
      stop_acquisition(at, -2, 16);
    acq_expect  = 1'b0;
    ctrl_shadow = 1'b0;
    foreach (zone_shadow[z])
      zone_shadow[z] = 16'hFFFF;
  endfunction

  task automatic wait_stimulus();
    while (stim_q.size() > 0)
      @(negedge clk);
  endtask

  // Waits for sample index of the next line start after inst
  task automatic wait_sample(int inst, int index);
    while (!(line_inst > inst && cur_index >= index))
      @(negedge clk);
  endtask

  task automatic wait_drain();
    wait_stimulus();
    repeat (DRAIN + 8) @(negedge clk);
  endtask

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================

  function automatic string sum_text(logic [3:0] tag, logic [31:0] iq);
    return $sformatf("tag %h I %0d Q %0d", tag, $signed(iq[31:16]), $signed(iq[15:0]));
  endfunction

  function automatic void close_figure();
    if (fig_count > 1) begin
      fig_span  = fig_span + (fig_last - fig_first);
      fig_steps = fig_steps + (fig_count - 1);
    end
    fig_count = 0;
  endfunction

  function automatic void note_match(sum_t e);
    sums_matched = sums_matched + 1;
    if (e.inst != fig_inst) begin
      close_figure();
      fig_inst  = e.inst;
      fig_first = cycle;
    end
    fig_last  = cycle;
    fig_count = fig_count + 1;
  endfunction

  // A sum that may be missing is missing: the rest of its line (or, after a
  // clk reset, every sum) must be missing too.
  function automatic void note_cut(sum_t e);
    sum_t keep[$];
    sums_cut = sums_cut + 1;
    if (e.kind == CUT_ACQ && e.tag[3:2] != 2'd0)
      fail($sformatf("acquisition stop split the sums of subarray %0d: tile %0d is the first missing",
                     e.tag[1:0], e.tag[3:2]));
    cut_inst = e.inst;
    foreach (exp_q[i]) begin
      if (e.kind == CUT_RESET || exp_q[i].inst == e.inst) begin
        if (exp_q[i].kind == MUST)
          fail($sformatf("line %0d sum %0d would follow a cut sum", exp_q[i].line, exp_q[i].index));
        sums_cut = sums_cut + 1;
      end else begin
        keep.push_back(exp_q[i]);
      end
    end
    exp_q = keep;
  endfunction

  function automatic void check_outputs();
    sum_t e;
    if ($isunknown(out_valid))
      fail("out_valid is unknown");
    while (exp_q.size() > 0 && exp_q[0].due < cycle)
      void'(exp_q.pop_front());
    if (exp_q.size() > 0 && exp_q[0].due == cycle) begin
      e = exp_q.pop_front();
      if (out_valid === 1'b1) begin
        if (out_iq !== e.iq || out_tag !== e.tag)
          fail($sformatf("line %0d sum %0d (case %s): expected %s, got %s", e.line, e.index, case_name,
                         sum_text(e.tag, e.iq), sum_text(out_tag, out_iq)));
        else
          note_match(e);
      end else if (e.kind == MUST) begin
        fail($sformatf("line %0d sum %0d (case %s, %s) missing", e.line, e.index, case_name, sum_text(e.tag, e.iq)));
      end else begin
        note_cut(e);
      end
    end else if (out_valid !== 1'b0) begin
      fail($sformatf("sum presented when none is due: %s", sum_text(out_tag, out_iq)));
    end
    if (out_valid === 1'b1) begin
      hold_iq  = out_iq;
      hold_tag = out_tag;
    end else if (purge_at >= 0 && out_iq === 32'h0 && out_tag === 4'h0) begin
      hold_iq  = '0;
      hold_tag = '0;
    end else if (out_iq !== hold_iq || out_tag !== hold_tag) begin
      fail($sformatf("out_iq and out_tag moved while out_valid = 0: %s, held %s",
                     sum_text(out_tag, out_iq), sum_text(hold_tag, hold_iq)));
      hold_iq  = out_iq;
      hold_tag = out_tag;
    end
  endfunction

  always @(posedge clk) begin
    if (purge_at >= 0 && cycle >= purge_at) begin
      exp_q.delete();
      hold_iq  = '0;
      hold_tag = '0;
      checking = !ignore_outputs;
      purge_at = -1;
    end
    if (checking)
      check_outputs();
    else if (out_valid === 1'b1) begin
      hold_iq  = out_iq;
      hold_tag = out_tag;
    end
  end

  // No output word at -32768
  logic out_reset_seen;

  // Outputs are judged from the edge after the first one with rst_n low,
  // because until then a random start state may show any word.
  always @(posedge clk) begin
    if (out_reset_seen && out_valid === 1'b1 &&
        (out_iq[31:16] === 16'h8000 || out_iq[15:0] === 16'h8000))
      fail($sformatf("output word at -32768: %s", sum_text(out_tag, out_iq)));
    if (rst_n === 1'b0)
      out_reset_seen = 1'b1;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_next();
    @(posedge reg_clk);
    @(negedge clk);
  endtask

  task automatic axi_aw(input logic [12:0] address, input int delay, output bit done);
    int waited;
    int epoch;
    done = 1'b0;
    epoch = axi_epoch;
    repeat (delay)
      if (!axi_abort && epoch == axi_epoch)
        axi_next();
    if (axi_abort || epoch != axi_epoch)
      return;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    waited        = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        done = 1'b1;
        break;
      end
      if (axi_abort)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no AWREADY for address %h", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 13'(rand32());
  endtask

  task automatic axi_w(input logic [31:0] data, input logic [3:0] strobe, input int delay, output bit done);
    int waited;
    int epoch;
    done = 1'b0;
    epoch = axi_epoch;
    repeat (delay)
      if (!axi_abort && epoch == axi_epoch)
        axi_next();
    if (axi_abort || epoch != axi_epoch)
      return;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    waited       = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        done = 1'b1;
        break;
      end
      if (axi_abort)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("no WREADY");
        break;
      end
    end
    @(negedge clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = rand32();
    s_axi_wstrb  = 4'(rand32());
  endtask

  task automatic axi_b(input int delay, output int resp);
    int waited;
    int shown;
    resp         = ABORTED;
    waited       = 0;
    shown        = 0;
    s_axi_bready = (delay == 0);
    forever begin
      @(posedge reg_clk);
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        resp = int'(s_axi_bresp);
        break;
      end
      if (axi_abort)
        break;
      if (s_axi_bvalid === 1'b1)
        shown = shown + 1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("no write response");
        break;
      end
      @(negedge clk);
      if (shown >= delay && !axi_abort)
        s_axi_bready = 1'b1;
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_ar(input logic [12:0] address, input int delay, output bit done);
    int waited;
    int epoch;
    done = 1'b0;
    epoch = axi_epoch;
    repeat (delay)
      if (!axi_abort && epoch == axi_epoch)
        axi_next();
    if (axi_abort || epoch != axi_epoch)
      return;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    forever begin
      @(posedge reg_clk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        done = 1'b1;
        break;
      end
      if (axi_abort)
        break;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no ARREADY for address %h", address));
        break;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 13'(rand32());
  endtask

  task automatic axi_r(input int delay, output logic [31:0] data, output int resp);
    int waited;
    int shown;
    resp         = ABORTED;
    data         = '0;
    waited       = 0;
    shown        = 0;
    s_axi_rready = (delay == 0);
    forever begin
      @(posedge reg_clk);
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        resp = int'(s_axi_rresp);
        data = s_axi_rdata;
        break;
      end
      if (axi_abort)
        break;
      if (s_axi_rvalid === 1'b1)
        shown = shown + 1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        fail("no read response");
        break;
      end
      @(negedge clk);
      if (shown >= delay && !axi_abort)
        s_axi_rready = 1'b1;
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // Delays count reg_clk cycles: before AWVALID, before WVALID, and of
  // BVALID shown before BREADY rises.
  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int resp, input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    bit aw_done;
    bit w_done;
    fork
      axi_aw(address, aw_delay, aw_done);
      axi_w(data, strobe, w_delay, w_done);
    join
    if (aw_done && w_done)
      axi_b(b_delay, resp);
    else
      resp = ABORTED;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output int resp,
                          input int ar_delay = 0, input int r_delay = 0);
    bit ar_done;
    axi_ar(address, ar_delay, ar_done);
    data = '0;
    if (ar_done)
      axi_r(r_delay, data, resp);
    else
      resp = ABORTED;
  endtask

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  always @(posedge clk)
    rst_low = (rst_n === 1'b1) ? 0 : rst_low + 1;

  always @(posedge reg_clk) begin
    logic aw_hs;
    logic w_hs;
    logic ar_hs;
    logic b_hs;
    logic r_hs;
    logic write_done;

    reg_low     = (reg_rst_n === 1'b1) ? 0 : reg_low + 1;
    rst_low_reg = (rst_n === 1'b1) ? 0 : rst_low_reg + 1;
    aw_hs       = s_axi_awvalid && s_axi_awready === 1'b1;
    w_hs        = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_hs       = s_axi_arvalid && s_axi_arready === 1'b1;
    b_hs        = s_axi_bvalid === 1'b1 && s_axi_bready;
    r_hs        = s_axi_rvalid === 1'b1 && s_axi_rready;

    if (axi_checking) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");
      // rst_n is counted on reg_clk here, because rst_low may or may not
      // have taken this edge yet.
      if ((reg_low > WINDOW_EDGES || rst_low_reg > WINDOW_EDGES) &&
          (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        fail($sformatf("AXI ready during reset (rst_n low %0d reg_clk and %0d clk edges, reg_rst_n low %0d)",
                       rst_low_reg, rst_low, reg_low));
      if (reg_low >= REG_EDGES && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail("AXI response valid during reg_clk reset");
      if (reg_low == 0) begin
        if (b_wait && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last_resp))
          fail("write response changed before BREADY");
        if (r_wait && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_last_resp || s_axi_rdata !== r_last_data))
          fail("read response changed before RREADY");
        if (s_axi_bvalid === 1'b1 && axi_busy != WRITE)
          fail("BVALID without an accepted write");
        if (s_axi_rvalid === 1'b1 && axi_busy != READ)
          fail("RVALID without an accepted read");
        if ((aw_hs || w_hs || ar_hs) && axi_busy != IDLE_BUS)
          fail("access accepted before the last response was taken");
        if ((aw_hs && aw_seen) || (w_hs && w_seen))
          fail("second write half accepted before the write completed");
        if (ar_hs && (aw_hs || w_hs || aw_seen || w_seen))
          fail("read and write accepted together");
      end
    end

    if (reg_low > 0) begin
      axi_busy = IDLE_BUS;
      aw_seen  = 1'b0;
      w_seen   = 1'b0;
      b_wait   = 1'b0;
      r_wait   = 1'b0;
    end else begin
      if (s_axi_bvalid === 1'b1 && !b_wait)
        b_first_cycle = cycle;
      if (s_axi_rvalid === 1'b1 && !r_wait)
        r_first_cycle = cycle;
      b_wait      = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_wait      = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_last_resp = s_axi_bresp;
      r_last_resp = s_axi_rresp;
      r_last_data = s_axi_rdata;
      if (b_hs) begin
        axi_busy = IDLE_BUS;
        b_cycle  = cycle;
      end
      if (r_hs) begin
        axi_busy = IDLE_BUS;
        r_cycle  = cycle;
      end
      write_done = (aw_seen || aw_hs) && (w_seen || w_hs);
      if (write_done) begin
        axi_busy           = WRITE;
        aw_seen            = 1'b0;
        w_seen             = 1'b0;
        write_accept_cycle = cycle;
        accepts            = accepts + 1;
      end else begin
        aw_seen = aw_seen || aw_hs;
        w_seen  = w_seen || w_hs;
      end
      if (ar_hs) begin
        axi_busy          = READ;
        read_accept_cycle = cycle;
        accepts           = accepts + 1;
      end
    end
  end

  // ==========================================================================
  // Register model and access helpers
  // ==========================================================================

  localparam int R_CTRL   = 0;
  localparam int R_STATUS = 1;
  localparam int R_ZONE   = 2;
  localparam int R_TABLE  = 3;
  localparam int R_NONE   = 4;

  function automatic int region(logic [12:0] address);
    if (address[12])
      return R_TABLE;
    if (address[11:5] != 0)
      return R_NONE;
    case (address[4:2])
      3'd0:    return R_CTRL;
      3'd1:    return R_STATUS;
      default: return R_ZONE;
    endcase
  endfunction

  function automatic logic [12:0] table_address(int table_number, int index, int half);
    return 13'(32'h1000 + table_number * 32'h800 + index * 8 + half * 4);
  endfunction

  function automatic int table_word(logic [12:0] address);
    return int'(address[11]) * 256 + int'(address[10:3]);
  endfunction

  function automatic logic [31:0] strobed(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int k = 0; k < 4; k++)
      result[8*k +: 8] = strobe[k] ? data[8*k +: 8] : old[8*k +: 8];
    return result;
  endfunction

  function automatic int write_response(logic [12:0] address);
    case (region(address))
      R_CTRL:  return OKAY;
      R_ZONE:  return ctrl_shadow ? SLVERR : OKAY;
      R_TABLE: return ctrl_shadow ? SLVERR : OKAY;
      default: return SLVERR;
    endcase
  endfunction

  function automatic void apply_write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
    int          word;
    logic [31:0] half;
    case (region(address))
      R_CTRL:
        if (strobe[0])
          ctrl_shadow = data[0];
      R_ZONE:
        zone_shadow[address[4:2] - 2] = strobed({16'h0, zone_shadow[address[4:2] - 2]}, data, strobe)
        [15:0];
      R_TABLE: begin
        word = table_word(address);
        half = strobed(table_shadow[word][32*address[2] +: 32], data, strobe);
        table_shadow[word][32*address[2] +: 32] = half;
      end
      default: ;
    endcase
  endfunction

  // Expected read data, with bit 32 set where the bench has no expectation
  function automatic logic [32:0] read_expectation(logic [12:0] address);
    int word;
    case (region(address))
      R_CTRL:   return {1'b0, 31'h0, ctrl_shadow};
      R_STATUS: return {1'b1, 32'h0};
      R_ZONE:   return {1'b0, 16'h0, zone_shadow[address[4:2] - 2]};
      R_TABLE: begin
        word = table_word(address);
        if (ctrl_shadow)
          return {1'b0, 32'h0};
        return {!table_known[word], table_shadow[word][32*address[2] +: 32]};
      end
      default:  return {1'b0, 32'h0};
    endcase
  endfunction

  function automatic int read_response(logic [12:0] address);
    case (region(address))
      R_TABLE: return ctrl_shadow ? SLVERR : OKAY;
      R_NONE:  return SLVERR;
      default: return OKAY;
    endcase
  endfunction

  // Write with the expected response, and the bench's line model
  task automatic write_reg(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int   resp;
    int   expected;
    logic was_enabled;
    expected = write_response(address);
    was_enabled = ctrl_shadow;
    axi_write(address, data, strobe, resp, aw_delay, w_delay, b_delay);
    if (resp != expected)
      fail($sformatf("write %h to %h (strobes %b): response %0d, expected %0d", data, address, strobe, resp, expected));
    if (expected == OKAY)
      apply_write(address, data, strobe);
    if (region(address) == R_CTRL && expected == OKAY && ctrl_shadow != was_enabled) begin
      if (ctrl_shadow) begin
        acq_expect  = 1'b1;
        acq_settled = max_int(acq_settled, cycle + 4);
      end else begin
        stop_acquisition(write_accept_cycle, -3, 8);
        acq_expect = 1'b0;
      end
    end
  endtask

  task automatic read_reg(input logic [12:0] address, input int ar_delay = 0, input int r_delay = 0);
    logic [31:0] data;
    logic [32:0] expected;
    int          resp;
    axi_read(address, data, resp, ar_delay, r_delay);
    expected = read_expectation(address);
    if (resp != read_response(address))
      fail($sformatf("read of %h: response %0d, expected %0d", address, resp, read_response(address)));
    else if (resp == SLVERR && data !== 32'h0)
      fail($sformatf("read of %h with SLVERR returned %h, expected zero", address, data));
    else if (!expected[32] && data !== expected[31:0])
      fail($sformatf("read of %h returned %h, expected %h", address, data, expected[31:0]));
  endtask

  task automatic read_status(input logic acq_active, input logic line_active);
    logic [31:0] data;
    int          resp;
    axi_read(STATUS, data, resp);
    if (resp != OKAY || data !== {30'h0, line_active, acq_active})
      fail($sformatf("STATUS reads %h (response %0d), expected LINE_ACTIVE %b ACQ_ACTIVE %b",
                     data, resp, line_active, acq_active));
  endtask

  task automatic read_all_registers();
    read_reg(CTRL);
    for (int z = 0; z < 6; z++)
      read_reg(ZONE_BASE + 13'(4 * z));
  endtask

  task automatic load_tables(int style = 0);
    for (int word = 0; word < 512; word++)
      for (int half = 0; half < 2; half++) begin
        case (style == 0 ? 0 : (word * 2 + half) % 5)
          0: write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32]);
          1: write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32], 4'hF, 0, 2, 0);
          2: write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32], 4'hF, 3, 0, 0);
          3: write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32], 4'hF, 1, 1, 2);
          4: write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32], 4'hF, 0, 0, 1);
        endcase
        table_known[word] = 1'b1;
      end
  endtask

  // Puts back words that a test changed, so that the case's sums hold again
  task automatic restore_tables();
    for (int word = 0; word < 512; word++)
      for (int half = 0; half < 2; half++)
        if (table_shadow[word][32*half +: 32] !== tables[word][32*half +: 32])
          write_reg(table_address(word / 256, word % 256, half), tables[word][32*half +: 32]);
  endtask

  task automatic load_zones();
    for (int z = 0; z < 6; z++)
      write_reg(ZONE_BASE + 13'(4 * z), {16'h0, zones[z]});
  endtask

  task automatic setup_case(string name);
    load_case(name);
    load_tables();
    load_zones();
  endtask

  task automatic set_acquisition(logic enable);
    write_reg(CTRL, {31'h0, enable});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic axi_drop();
    axi_abort     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // Both start at a falling clk edge and hold the pin low for edges rising
  // edges of its own clock.
  task automatic pulse_rst_n(int edges = RST_EDGES);
    rst_n = 1'b0;
    note_clk_reset(cycle + 1);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    note_clk_release(cycle + 1);
    last_release_cycle = max_int(last_release_cycle, cycle + 1);
  endtask

  task automatic pulse_reg_rst_n(int edges = REG_EDGES);
    reg_rst_n = 1'b0;
    axi_drop();
    axi_epoch = axi_epoch + 1;
    note_reg_reset(cycle + 1);
    repeat (edges) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    axi_abort = 1'b0;
    last_release_cycle = max_int(last_release_cycle, cycle + 1);
  endtask

  // reg_rst_n starts offset clk cycles after rst_n (negative: before)
  task automatic pulse_both(int offset);
    @(negedge clk);
    fork
      begin
        repeat (max_int(-offset, 0)) @(negedge clk);
        pulse_rst_n();
      end
      begin
        repeat (max_int(offset, 0)) @(negedge clk);
        pulse_reg_rst_n();
      end
    join
  endtask

  // An access presented in the first reg_clk cycle after the last release
  // must be accepted within 8 reg_clk cycles.
  task automatic access_after_release(logic [12:0] address);
    logic [31:0] data;
    logic [32:0] expected;
    int          resp;
    int          accepted;
    @(posedge reg_clk);
    @(negedge clk);
    accepted = accepts;
    axi_read(address, data, resp);
    expected = read_expectation(address);
    if (accepts == accepted || read_accept_cycle > last_release_cycle + 16 + 1)
      fail($sformatf("read presented after the reset release was accepted %0d clk cycles after it",
                     read_accept_cycle - last_release_cycle));
    if (resp != read_response(address) || (!expected[32] && data !== expected[31:0]))
      fail($sformatf("read of %h after the reset release: %h (response %0d), expected %h", address, data, resp,
                     expected[31:0]));
  endtask

  task automatic power_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    axi_drop();
    note_clk_reset(1);
    fork
      begin
        repeat (RST_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        note_clk_release(cycle + 1);
      end
      begin
        repeat (REG_EDGES) @(posedge reg_clk);
        @(negedge clk);
        reg_rst_n = 1'b1;
        axi_abort = 1'b0;
      end
    join
    last_release_cycle = cycle + 1;
    axi_checking       = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: every line of main with adc_valid held high
  // --------------------------------------------------------------------------

  task automatic run_workload();
    setup_case("main");
    set_acquisition(1'b1);
    push_idle(8);
    for (int line = 0; line < lines; line++)
      push_line(line);
    wait_drain();
    close_figure();
    if (fig_steps == 0) begin
      fail("no line gave two sums for the throughput figure");
    end else begin
      $display("FIGURE cycles_per_sum %0.4f", real'(fig_span) / real'(fig_steps));
      if (fig_span != 2 * fig_steps)
        fail($sformatf("%0d sums took %0d cycles inside lines, expected 2 cycles a sum", fig_steps + lines, fig_span));
    end
  endtask

  // --------------------------------------------------------------------------
  // drops: 200 random sample-valid drops, bit-exact with the unbroken run
  // --------------------------------------------------------------------------

  localparam int DROPS = 200;

  function automatic int drop_length();
    int pick;
    pick = rand_range(0, 99);
    if (pick < 30)
      return 1;
    if (pick < 70)
      return rand_range(2, 8);
    if (pick < 90)
      return rand_range(9, 31);
    return rand_range(32, 80);
  endfunction

  task automatic run_drops();
    int drops[];
    int starts[$];
    int quota   [MAX_LINES];
    int forced  [$];
    int placed;
    int total;
    int position;
    int periods;
    int index;
    int all_samples;

    setup_case("main");
    set_acquisition(1'b1);
    push_idle(8);

    all_samples = 0;
    for (int line = 0; line < lines; line++)
      all_samples = all_samples + line_samples[line];

    total = 0;
    for (int line = 0; line < lines; line++) begin
      drops   = new[line_samples[line]];
      periods = line_samples[line] / SLOTS;
      foreach (drops[i])
        drops[i] = 0;

      // forced places: after slot 0, at zone starts, at subarray ends
      forced.delete();
      forced.push_back(1);
      for (int z = 0; z < 6; z++) begin
        position = int'(zones[z]) * SLOTS;
        if (zones[z] >= 1 && position < line_samples[line]) begin
          forced.push_back(position);
          if (z % 2 == line % 2)
            forced.push_back(position - 1);
        end
      end
      for (int j = 0; j < SUBARRAYS; j++)
        if (periods > 1)
          forced.push_back(((line + j) % (periods - 1)) * SLOTS + 8 * j + 8);

      placed = 0;
      foreach (forced[k])
        if (forced[k] > 0 && forced[k] < line_samples[line] && drops[forced[k]] == 0) begin
          drops[forced[k]] = drop_length();
          placed           = placed + 1;
        end

      if (line == lines - 1)
        quota[line] = DROPS - total;
      else
        quota[line] = (DROPS * line_samples[line]) / all_samples;
      quota[line] = max_int(quota[line], placed);
      while (placed < quota[line] && placed < line_samples[line] - 1) begin
        index = rand_range(1, line_samples[line] - 1);
        if (drops[index] == 0) begin
          drops[index] = drop_length();
          placed       = placed + 1;
        end
      end
      total = total + placed;

      // line start at the first, last or a middle cycle of the drop before it
      drops[0] = LINE_GAP + rand_range(0, 24);
      starts.delete();
      case (line % 4)
        0: starts.push_back(-drops[0]);
        1: starts.push_back(-1);
        2: starts.push_back(-(drops[0] / 2));
        3: starts.push_back(0);
      endcase
      push_line_plan(line, line_samples[line], drops, starts);
      $display("drops: line %0d with %0d drops inside, %0d forced", line, placed, forced.size());
    end
    if (total != DROPS)
      fail($sformatf("the plan holds %0d drops, not %0d", total, DROPS));
    wait_drain();

    // One cycle without sample valid, presenting the complement of the
    // next sample: a lane that took it would hold a wrong value in its slot.
    begin
      port_t p;
      int    line;
      line     = 0;
      position = (line_samples[line] > 2 * SLOTS + 13) ? 2 * SLOTS + 13 : line_samples[line] / 2;
      drops    = new[line_samples[line]];
      foreach (drops[i])
        drops[i] = 0;
      drops[0] = LINE_GAP;
      starts.delete();
      starts.push_back(0);
      push_line_plan(line, position, drops, starts);
      p       = idle_port(1'b0);
      p.data  = ~samples[sample_base[line] + position];
      stim_q.push_back(p);
      for (int i = position; i < line_samples[line]; i++)
        push_sample(line, i, 1'b0);
      $display("drops: single-cycle drop before sample %0d (period %0d, slot %0d) of line %0d, with garbage data",
               position, position / SLOTS, position % SLOTS, line);
    end
  endtask

  // --------------------------------------------------------------------------
  // linestart: line start requests at every place within a drop
  // --------------------------------------------------------------------------

  task automatic run_linestart();
    int drops[];
    int starts[$];
    int line;
    int count;

    setup_case("short");
    set_acquisition(1'b1);
    push_idle(8);

    // request with the first sample, then the minimum gap exactly
    push_line(0 % lines, LINE_GAP, 0);
    push_line(1 % lines, LINE_GAP, 0);

    // one cycle before the sample, and one cycle after the previous line
    push_line(2 % lines, LINE_GAP, -1);
    push_line(3 % lines, LINE_GAP, -LINE_GAP);

    // middle of a longer drop
    push_line(4 % lines, 21, -10);

    // several requests before one sample
    line     = 5 % lines;
    drops    = new[line_samples[line]];
    foreach (drops[i])
      drops[i] = 0;
    drops[0] = 17;
    starts   = {-17, -12, -6, -3, -2, -1, 0};
    push_line_plan(line, line_samples[line], drops, starts);

    // request held for the whole gap, drops right after slot 0 and inside
    // the first subarray
    line     = 6 % lines;
    drops    = new[line_samples[line]];
    foreach (drops[i])
      drops[i] = 0;
    drops[0] = LINE_GAP;
    drops[1] = 1;
    if (line_samples[line] > 5)
      drops[5] = 3;
    starts.delete();
    for (int i = -LINE_GAP; i <= 0; i++)
      starts.push_back(i);
    push_line_plan(line, line_samples[line], drops, starts);

    // request long before the sample: pending through a 70-cycle drop
    line     = 7 % lines;
    drops    = new[line_samples[line]];
    foreach (drops[i])
      drops[i] = 0;
    drops[0] = 70;
    starts   = {-70};
    push_line_plan(line, line_samples[line], drops, starts);

    // lines cut short by the next line start: after slot 8j+7 and one
    // sample before it
    line  = 0;
    count = (line_samples[line] >= 24) ? 24 : 8;
    push_line(line, LINE_GAP, -1, count);
    line  = 1 % lines;
    count = (line_samples[line] >= 24) ? 23 : 7;
    push_line(line, LINE_GAP, -LINE_GAP, count);
    line  = 2 % lines;
    count = line_samples[line] - 9;
    push_line(line, LINE_GAP, 0, count);

    // every line once more at the minimum gap, with the request in the
    // same cycle as its first sample
    for (int i = 0; i < lines; i++)
      push_line(i, LINE_GAP, 0);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // acq: acquisition enable and disable, table and zone access while enabled
  // --------------------------------------------------------------------------

  // The line is queued in the cycle after a reg_clk edge and the access
  // starts delay cycles later, which moves its arrival at the table port
  // across the line's first table read in steps of one clk cycle. A write
  // stores the word that the table already holds.
  localparam int MEET_SPAN = 12;

  task automatic meet_line(int delay, int kind, int table_number, int number);
    int          word;
    int          half;
    logic [12:0] address;

    word    = 256 * table_number + (number * 53 + 7) % 256;
    half    = (number / 4) % 2;
    address = table_address(table_number, word % 256, half);
    axi_next();
    push_line(number % lines);
    repeat (delay) @(negedge clk);
    if (kind == 0)
      read_reg(address);
    else
      write_reg(address, table_shadow[word][32*half +: 32]);
    wait_drain();
  endtask

  task automatic run_acq();
    int          inst;
    logic [12:0] probe_a;
    logic [12:0] probe_b;

    setup_case("short");
    probe_a = table_address(0, 37, 1);
    probe_b = table_address(1, 200, 0);
    read_status(1'b0, 1'b0);

    // enabled, no line yet
    set_acquisition(1'b1);
    repeat (4) axi_next();
    read_status(1'b1, 1'b0);

    // table and zone accesses while enabled
    write_reg(probe_a, 32'hDEADBEEF);
    write_reg(probe_b, 32'h0BADF00D, 4'b0101);
    read_reg(probe_a);
    read_reg(probe_b);
    write_reg(ZONE_BASE + 13'd4, 32'h0000_0003);
    write_reg(ZONE_BASE + 13'd20, 32'h0000_0001, 4'b0001);
    read_all_registers();

    // an acquired line
    inst = line_inst;
    push_line(0, LINE_GAP + 8, 0);
    wait_sample(inst, line_samples[0] / 2);
    read_status(1'b1, 1'b1);
    wait_drain();

    // disabled in mid-line: a prefix of its sums
    inst = line_inst;
    push_line(1 % lines);
    wait_sample(inst, (line_samples[1 % lines] > SLOTS + 12) ? SLOTS + 12 : line_samples[1 % lines] / 2);
    set_acquisition(1'b0);
    repeat (4) axi_next();
    read_status(1'b0, 1'b0);
    wait_drain();

    // the table accesses while enabled changed nothing
    read_reg(probe_a);
    read_reg(probe_b);
    read_all_registers();

    // enabled in mid-line: no sums until the next line start
    inst = line_inst;
    push_line(2 % lines);
    wait_sample(inst, 10);
    set_acquisition(1'b1);
    repeat (4) axi_next();
    read_status(1'b1, 1'b0);
    wait_drain();
    read_status(1'b1, 1'b0);
    inst = line_inst;
    push_line(3 % lines);
    wait_sample(inst, 12);
    repeat (4) @(negedge clk);
    read_status(1'b1, 1'b1);
    wait_drain();

    // table access right after a CTRL write, both ways
    set_acquisition(1'b0);
    write_reg(probe_a, 32'h13579BDF);
    read_reg(probe_a);
    set_acquisition(1'b1);
    read_reg(probe_a);
    write_reg(probe_a, 32'h0);
    set_acquisition(1'b0);
    write_reg(probe_a, tables[37][63:32]);
    read_reg(probe_a);

    // disable between lines, enable again, and a full line with the tables
    // as loaded
    set_acquisition(1'b1);
    push_line(4 % lines);
    wait_drain();
    set_acquisition(1'b0);
    push_line(5 % lines);
    wait_drain();
    read_status(1'b0, 1'b0);
    set_acquisition(1'b1);
    push_idle(8);
    push_line(6 % lines);
    wait_drain();

    // table accesses against the first table read of a line, enabled and
    // disabled
    for (int enable = 1; enable >= 0; enable--) begin
      set_acquisition(1'(enable));
      repeat (ACQ_SETTLE) @(negedge clk);
      for (int delay = 0; delay < MEET_SPAN; delay++)
        for (int kind = 0; kind < 2; kind++)
          for (int table_number = 0; table_number < 2; table_number++)
            meet_line(delay, kind, table_number, delay * 4 + kind * 2 + table_number);
    end
  endtask

  // --------------------------------------------------------------------------
  // axi: register map, strobes, channel order, requests that meet
  // --------------------------------------------------------------------------

  task automatic same_cycle(logic [12:0] write_address, logic [31:0] data, logic [12:0] read_address);
    int          write_resp;
    int          read_resp;
    int          expected;
    logic [31:0] read_data;
    logic [32:0] wanted;

    expected = write_response(write_address);
    fork
      axi_write(write_address, data, 4'hF, write_resp);
      axi_read(read_address, read_data, read_resp);
    join
    if (write_resp != expected)
      fail($sformatf("write of %h meeting a read: response %0d, expected %0d", write_address, write_resp, expected));
    if (expected == OKAY)
      apply_write(write_address, data, 4'hF);
    if (!(write_accept_cycle < read_accept_cycle && b_cycle < read_accept_cycle))
      fail($sformatf("write and read valid together: write accepted at %0d, answered at %0d, read accepted at %0d",
                     write_accept_cycle, b_cycle, read_accept_cycle));
    wanted = read_expectation(read_address);
    if (read_resp != read_response(read_address) || (!wanted[32] && read_data !== wanted[31:0]))
      fail($sformatf("read of %h meeting a write: %h (response %0d), expected %h", read_address, read_data,
                     read_resp, wanted[31:0]));
  endtask

  task automatic run_axi();
    logic [12:0] unmapped[$];
    logic [12:0] address;
    logic [31:0] data;
    int          resp;
    int          word;

    load_case("main");

    // reset values and ignored address bits
    read_status(1'b0, 1'b0);
    read_all_registers();
    for (int k = 1; k < 4; k++) begin
      read_reg(CTRL + 13'(k));
      read_reg(ZONE_BASE + 13'(4 * k + k));
    end

    // zone registers, strobes and unused bits
    for (int z = 0; z < 6; z++)
      write_reg(ZONE_BASE + 13'(4 * z), 32'hA5A5_0000 | (32'h1111 * (z + 1)) ^ 32'h0102);
    read_all_registers();
    write_reg(ZONE_BASE, 32'h1234_5678, 4'b0001);
    read_reg(ZONE_BASE);
    write_reg(ZONE_BASE, 32'h9ABC_DEF0, 4'b0010);
    read_reg(ZONE_BASE);
    write_reg(ZONE_BASE, 32'hFFFF_FFFF, 4'b1100);
    read_reg(ZONE_BASE);
    write_reg(ZONE_BASE + 13'd4, 32'hFFFF_FFFF, 4'b0000);
    read_reg(ZONE_BASE + 13'd4);
    write_reg(ZONE_BASE + 13'd8, 32'hFFFF_FFFF);
    read_reg(ZONE_BASE + 13'd8);
    write_reg(ZONE_BASE + 13'd23, 32'h0000_2BCD);
    read_reg(ZONE_BASE + 13'd21);
    read_all_registers();

    // CTRL bits and strobes
    write_reg(CTRL, 32'hFFFF_FFFE);
    read_reg(CTRL);
    write_reg(CTRL, 32'h0000_0001, 4'b1110);
    read_reg(CTRL);
    write_reg(CTRL, 32'h0000_0100, 4'b0010);
    read_reg(CTRL);
    write_reg(CTRL, 32'hFFFF_FF01, 4'b0001);
    read_reg(CTRL);
    repeat (4) axi_next();
    read_status(1'b1, 1'b0);
    write_reg(ZONE_BASE + 13'd12, 32'h0000_0042);
    write_reg(table_address(0, 1, 0), 32'h1);
    read_reg(table_address(0, 1, 0));
    read_all_registers();
    write_reg(CTRL + 13'd2, 32'h0);
    read_reg(CTRL);

    // STATUS is read-only
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(STATUS + 13'd1, 32'h0000_0001, 4'b0001);
    read_status(1'b0, 1'b0);
    read_reg(CTRL);

    // unmapped addresses
    unmapped = {13'h0020, 13'h0024, 13'h0027, 13'h003C, 13'h0040, 13'h0100, 13'h0200,
                13'h0400, 13'h07FC, 13'h0800, 13'h0A28, 13'h0FFC, 13'h0FFF};
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], 32'hFFFF_FFFF);
      read_reg(unmapped[k]);
    end
    read_all_registers();
    read_status(1'b0, 1'b0);

    // the whole table window, mixed channel order, read back with slow
    // RREADY on some
    load_tables(1);
    for (int w = 0; w < 512; w++)
      for (int half = 0; half < 2; half++)
        read_reg(table_address(w / 256, w % 256, half), (w % 7 == 3) ? 1 : 0, (w % 11 == 5) ? 3 : 0);
    read_all_registers();

    // table strobes: every pattern on both halves, the other half and the
    // other table's word kept
    for (int k = 0; k < 16; k++) begin
      word = 256 + 40 + k;
      write_reg(table_address(1, 40 + k, k % 2), 32'h8C4A_2E19 ^ (32'h0101_0101 * k), 4'(k));
      read_reg(table_address(1, 40 + k, 0));
      read_reg(table_address(1, 40 + k, 1));
      read_reg(table_address(0, 40 + k, k % 2));
    end

    // ignored address bits in the window
    write_reg(table_address(0, 9, 1) + 13'd3, 32'h5A5A_0F0F);
    read_reg(table_address(0, 9, 1) + 13'd1);
    read_reg(table_address(0, 9, 0) + 13'd2);

    // write and read valid in the same cycle
    same_cycle(ZONE_BASE + 13'd12, 32'h0000_BEEF, ZONE_BASE + 13'd12);
    same_cycle(table_address(1, 200, 1), 32'hCAFE_F00D, table_address(1, 200, 1));
    same_cycle(table_address(0, 3, 0), 32'h7654_3210, table_address(0, 3, 0));
    same_cycle(ZONE_BASE + 13'd20, 32'h0000_0777, CTRL);
    same_cycle(CTRL, 32'h0000_0000, ZONE_BASE + 13'd20);
    same_cycle(13'h0030, 32'h1, table_address(1, 201, 0));

    // AW before W and W before AW
    write_reg(ZONE_BASE + 13'd16, 32'h0000_1357, 4'hF, 0, 6, 0);
    read_reg(ZONE_BASE + 13'd16);
    write_reg(ZONE_BASE + 13'd16, 32'h0000_2468, 4'hF, 6, 0, 0);
    read_reg(ZONE_BASE + 13'd16);
    write_reg(table_address(0, 130, 0), 32'h0F1E_2D3C, 4'hF, 0, 9, 0);
    read_reg(table_address(0, 130, 0));
    write_reg(table_address(1, 131, 1), 32'h4B5A_6978, 4'hF, 9, 0, 0);
    read_reg(table_address(1, 131, 1));

    // slow BREADY and RREADY
    write_reg(table_address(1, 17, 0), 32'hFEDC_BA98, 4'hF, 0, 0, 7);
    read_reg(table_address(1, 17, 0), 0, 9);
    write_reg(ZONE_BASE + 13'd4, 32'h0000_00AA, 4'hF, 2, 1, 5);
    read_reg(ZONE_BASE + 13'd4, 2, 6);

    // an access presented while a response is held is accepted after it
    fork
      write_reg(ZONE_BASE, 32'h0000_0055, 4'hF, 0, 0, 8);
      begin
        while (s_axi_bvalid !== 1'b1)
          @(negedge clk);
        read_reg(ZONE_BASE);
      end
    join
    if (read_accept_cycle <= b_cycle)
      fail("read accepted while a write response was held");
    fork
      read_reg(table_address(0, 77, 1), 0, 8);
      begin
        while (s_axi_rvalid !== 1'b1)
          @(negedge clk);
        write_reg(ZONE_BASE + 13'd8, 32'h0000_0066);
      end
    join
    if (write_accept_cycle <= r_cycle)
      fail("write accepted while a read response was held");
    read_reg(ZONE_BASE + 13'd8);

    // back to back, no idle cycle between accesses
    for (int k = 0; k < 8; k++)
      write_reg(table_address(k % 2, 240 + k, k % 2), 32'h0102_0304 * (k + 3));
    for (int k = 0; k < 8; k++)
      read_reg(table_address(k % 2, 240 + k, k % 2));
    for (int k = 0; k < 6; k++)
      read_reg(ZONE_BASE + 13'(4 * k));
  endtask

  // --------------------------------------------------------------------------
  // rst_clk: rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_rst_clk();
    int          inst;
    int          accepted;
    int          fall;
    int          resp;
    int          read_resp;
    int          word;
    logic [31:0] data;
    logic [12:0] address;
    logic [31:0] old_half;

    setup_case("main");
    set_acquisition(1'b1);
    push_idle(8);
    push_line(0);
    wait_drain();

    // rst_n in mid-line, a register read held through it
    inst = line_inst;
    push_line(1 % lines);
    wait_sample(inst, 3 * SLOTS + 13);
    fork
      pulse_rst_n();
      begin
        repeat (4) @(negedge clk);
        accepted = accepts;
        axi_read(CTRL, data, resp);
        if (accepts == accepted || read_accept_cycle < last_release_cycle ||
            read_accept_cycle > last_release_cycle + 17)
          fail($sformatf("CTRL read held through rst_n accepted at cycle %0d, release at %0d",
                         read_accept_cycle, last_release_cycle));
        if (resp != OKAY || data !== 32'h1)
          fail($sformatf("CTRL reads %h (response %0d) after rst_n, expected 1", data, resp));
      end
    join
    repeat (8) axi_next();
    read_status(1'b1, 1'b0);
    read_all_registers();
    wait_drain();

    // the next line start is acquired
    push_line(2 % lines);
    wait_drain();

    // access in the first reg_clk cycle after a release
    @(negedge clk);
    pulse_rst_n();
    access_after_release(ZONE_BASE + 13'd8);
    @(negedge clk);
    @(negedge clk);
    pulse_rst_n();
    access_after_release(CTRL);

    // rst_n while an accepted table access waits for the table port
    set_acquisition(1'b0);
    for (int offset = 0; offset < 8; offset++) begin
      word    = 256 * (offset % 2) + 60 + offset;
      address = table_address(offset % 2, 60 + offset, offset % 2);
      fork
        begin
          if (offset < 4)
            axi_read(address, data, resp);
          else
            axi_write(address, ~table_shadow[word][32*(offset % 2) +: 32], 4'hF, resp);
        end
        begin
          accepted = accepts;
          while (accepts == accepted)
            @(negedge clk);
          repeat (offset % 4) @(negedge clk);
          fall = cycle + 1;
          pulse_rst_n();
        end
      join
      if (offset < 4) begin
        if (r_first_cycle >= fall && r_first_cycle > fall + 10)
          fail($sformatf("table read answered %0d cycles after rst_n fell", r_first_cycle - fall));
        if (resp == OKAY && data !== table_shadow[word][32*(offset % 2) +: 32])
          fail($sformatf("table read cut by rst_n answered OKAY with %h", data));
        if (resp == SLVERR && data !== 32'h0)
          fail($sformatf("table read cut by rst_n answered SLVERR with %h", data));
        if (resp != OKAY && resp != SLVERR)
          fail($sformatf("table read cut by rst_n answered %0d", resp));
      end else begin
        if (b_first_cycle >= fall && b_first_cycle > fall + 10)
          fail($sformatf("table write answered %0d cycles after rst_n fell", b_first_cycle - fall));
        if (resp != OKAY && resp != SLVERR)
          fail($sformatf("table write cut by rst_n answered %0d", resp));
        repeat (ACQ_SETTLE) @(negedge clk);
        old_half = table_shadow[word][32*(offset % 2) +: 32];
        axi_read(address, data, read_resp);
        if (read_resp != OKAY || (data !== old_half && data !== ~old_half))
          fail($sformatf("table half after a write cut by rst_n: %h (response %0d), old %h, new %h",
                         data, read_resp, old_half, ~old_half));
        if (resp == OKAY && data !== ~old_half)
          fail("table write answered OKAY across rst_n but the table holds the old value");
        if (data === ~old_half)
          table_shadow[word][32*(offset % 2) +: 32] = ~old_half;
      end
      repeat (ACQ_SETTLE) @(negedge clk);
      read_reg(address);
    end

    // accesses raised just after the fall
    window_trials();

    // everything still works
    restore_tables();
    set_acquisition(1'b1);
    push_idle(8);
    push_line(3 % lines);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_reg: reg_rst_n alone
  // --------------------------------------------------------------------------

  task automatic run_rst_reg();
    int          inst;
    int          resp;
    logic [31:0] data;

    setup_case("main");
    set_acquisition(1'b1);
    push_idle(8);
    push_line(0);
    wait_drain();

    // reg_rst_n in mid-line: a prefix of the sums, then registers at reset
    inst = line_inst;
    push_line(1 % lines);
    wait_sample(inst, 2 * SLOTS + 20);
    pulse_reg_rst_n();
    access_after_release(CTRL);
    read_all_registers();
    read_status(1'b0, 1'b0);
    wait_drain();

    // zones again, the tables are kept
    load_zones();
    set_acquisition(1'b1);
    push_idle(8);
    push_line(2 % lines);
    wait_drain();

    // reg_rst_n while a read response is held
    fork
      axi_read(ZONE_BASE + 13'd4, data, resp, 0, 30);
      begin
        while (s_axi_rvalid !== 1'b1)
          @(negedge clk);
        repeat (3) @(negedge clk);
        pulse_reg_rst_n();
      end
    join
    if (resp != ABORTED)
      fail($sformatf("read answered %0d across reg_rst_n", resp));
    access_after_release(ZONE_BASE + 13'd4);

    // reg_rst_n while a write waits for its second half
    fork
      axi_write(ZONE_BASE + 13'd12, 32'h0000_0123, 4'hF, resp, 0, 40, 0);
      begin
        repeat (5) @(negedge clk);
        pulse_reg_rst_n();
      end
    join
    access_after_release(ZONE_BASE + 13'd12);
    read_all_registers();

    load_zones();
    set_acquisition(1'b1);
    push_idle(8);
    push_line(3 % lines);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_window: accesses raised just after an rst_n fall
  // --------------------------------------------------------------------------

  // The access is raised after the first reg_clk edge that follows the fall
  // and held. It may be accepted at the second edge, never from the third
  // edge on while rst_n is low. phase 0 drops rst_n just after a reg_clk
  // edge and phase 1 between two.
  task automatic window_trial(logic [12:0] address, bit write, int phase);
    int          fall;
    int          third;
    int          accepted;
    int          accept_cycle;
    int          expected;
    int          resp;
    int          read_resp;
    int          word;
    logic        early;
    logic [31:0] data;
    logic [31:0] old_half;
    logic [31:0] new_half;
    logic [32:0] wanted;
    string       kind;

    kind     = write ? "write" : "read";
    word     = table_word(address);
    old_half = table_shadow[word][32*address[2] +: 32];
    new_half = region(address) == R_TABLE ? ~old_half : {16'h0, 16'hC3A0 ^ 16'(phase)};

    // reg_clk rises on odd cycles
    @(negedge clk);
    while ((cycle + phase) % 2 == 0)
      @(negedge clk);
    fall     = cycle + 1;
    third    = fall + 4 + (1 - fall % 2);
    accepted = accepts;
    fork
      pulse_rst_n();
      begin
        axi_next();
        if (write)
          axi_write(address, new_half, 4'hF, resp);
        else
          axi_read(address, data, resp);
      end
    join

    // acceptance
    accept_cycle = write ? write_accept_cycle : read_accept_cycle;
    if (accepts == accepted) begin
      fail($sformatf("%s of %h raised after an rst_n fall was never accepted", kind, address));
      return;
    end
    if (accept_cycle >= third && accept_cycle < last_release_cycle)
      fail($sformatf("%s of %h accepted at reg_clk edge %0d after an rst_n fall (phase %0d), rst_n still low",
                     kind, address, (accept_cycle - third) / 2 + WINDOW_EDGES + 1, phase));
    if (accept_cycle > last_release_cycle + 16 + 1)
      fail($sformatf("%s of %h held through rst_n accepted %0d clk cycles after the release",
                     kind, address, accept_cycle - last_release_cycle));

    // A table access taken under rst_n ends with SLVERR, and a write may
    // still reach the word.
    early    = accept_cycle < last_release_cycle;
    expected = write ? write_response(address) : read_response(address);
    if (early && region(address) == R_TABLE)
      expected = SLVERR;
    if (resp != expected)
      fail($sformatf("%s of %h across rst_n (phase %0d): response %0d, expected %0d",
                     kind, address, phase, resp, expected));
    if (!write) begin
      wanted = read_expectation(address);
      if (resp == SLVERR && data !== 32'h0)
        fail($sformatf("read of %h across rst_n with SLVERR returned %h", address, data));
      else if (resp == OKAY && !wanted[32] && data !== wanted[31:0])
        fail($sformatf("read of %h across rst_n returned %h, expected %h", address, data, wanted[31:0]));
    end else if (resp == OKAY) begin
      apply_write(address, new_half, 4'hF);
    end else if (early && region(address) == R_TABLE) begin
      repeat (ACQ_SETTLE) @(negedge clk);
      axi_read(address, data, read_resp);
      if (read_resp != OKAY || (data !== old_half && data !== new_half))
        fail($sformatf("table half after a write under rst_n: %h (response %0d), old %h, new %h",
                       data, read_resp, old_half, new_half));
      if (data === new_half)
        table_shadow[word][32*address[2] +: 32] = new_half;
    end

    // the bus after the release
    repeat (ACQ_SETTLE) @(negedge clk);
    read_reg(address);
  endtask

  // Zone 3 and a table half, read and written, in both phases
  task automatic window_trials();
    for (int phase = 0; phase < 2; phase++)
      for (int write = 0; write < 2; write++) begin
        window_trial(ZONE_BASE + 13'd4, write, phase);
        window_trial(table_address(phase, 90 + write, write), write, phase);
      end
    load_zones();
    restore_tables();
  endtask

  // The trials alone, on the main case. The regression runs them inside
  // rst_clk instead, because sign-off allows the bench twelve runs.
  task automatic run_rst_window();
    setup_case("main");
    window_trials();
    set_acquisition(1'b1);
    push_idle(8);
    push_line(0);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // rst_both: both resets from random states, and in every cycle of a
  // table write
  // --------------------------------------------------------------------------

  // Free traffic and bus activity with the outputs unjudged
  task automatic random_activity(int cycles);
    int          stop_cycle;
    int          resp;
    logic [31:0] data;
    logic [12:0] address;

    ignore_outputs = 1'b1;
    checking       = 1'b0;
    stop_cycle     = cycle + cycles;
    for (int burst = 0; burst < cycles / 16; burst++) begin
      port_t p;
      if (rand_range(0, 3) == 0) begin
        push_idle(LINE_GAP);
        p       = idle_port(1'b1);
        stim_q.push_back(p);
      end
      for (int i = 0; i < 16; i++) begin
        p       = idle_port(1'b0);
        p.valid = rand_range(0, 4) != 0;
        stim_q.push_back(p);
      end
    end
    while (cycle < stop_cycle && !axi_abort) begin
      case (rand_range(0, 5))
        0: axi_write(CTRL, rand32(), 4'(rand32()), resp);
        1: axi_write(ZONE_BASE + 13'(4 * rand_range(0, 5)), rand32(), 4'(rand32()), resp);
        2: axi_read(STATUS, data, resp);
        3: axi_read(13'(rand32()) & 13'h0FFF, data, resp);
        4: axi_write(13'h0100, rand32(), 4'hF, resp, rand_range(0, 2), rand_range(0, 2), rand_range(0, 3));
        5: repeat (rand_range(1, 4)) axi_next();
      endcase
    end
  endtask

  // Resets end free traffic without line starts
  function automatic void end_free_traffic();
    foreach (stim_q[i])
      stim_q[i].start = 1'b0;
    ignore_outputs = 1'b0;
  endfunction

  task automatic sweep_point(int kind, int offset, int number);
    int          word;
    int          half;
    int          resp;
    int          read_resp;
    logic [12:0] address;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] got;
    logic [31:0] data;

    word     = 256 * (number % 2) + (number * 37 + 11) % 256;
    half     = (number / 2) % 2;
    address  = table_address(word / 256, word % 256, half);
    old_word = table_shadow[word];
    new_word = old_word;
    new_word[32*half +: 32] = ~old_word[32*half +: 32] ^ 32'h0000_FF00;

    @(negedge clk);
    fork
      axi_write(address, new_word[32*half +: 32], 4'hF, resp);
      begin
        repeat (offset) @(negedge clk);
        case (kind)
          0: pulse_rst_n();
          1: pulse_reg_rst_n();
          default: begin
            fork
              pulse_rst_n();
              pulse_reg_rst_n();
            join
          end
        endcase
      end
    join
    repeat (ACQ_SETTLE + 4) @(negedge clk);

    for (int h = 0; h < 2; h++) begin
      axi_read(table_address(word / 256, word % 256, h), data, read_resp);
      if (read_resp != OKAY)
        fail($sformatf("table read after a reset answered %0d", read_resp));
      got[32*h +: 32] = data;
    end
    if (got === new_word)
      table_shadow[word] = new_word;
    else if (got !== old_word)
      fail($sformatf("reset %0d at offset %0d of a table write: word %0d holds %h, old %h, new %h",
                     kind, offset, word, got, old_word, new_word));
    if (resp == OKAY && got !== new_word)
      fail($sformatf("reset %0d at offset %0d: the write answered OKAY but the word was not written", kind, offset));
    read_reg(table_address(1 - word / 256, word % 256, half));
    read_reg(table_address(word / 256, (word + 1) % 256, half));
  endtask

  task automatic run_rst_both();
    int offsets[3];
    int start;
    int span;
    int resp;
    int number;

    setup_case("short");
    offsets = '{0, 5, -5};
    for (int pattern = 0; pattern < 3; pattern++) begin
      set_acquisition(1'b1);
      fork
        random_activity(400 + 37 * pattern);
        begin
          repeat (300 + 41 * pattern) @(negedge clk);
          end_free_traffic();
          pulse_both(offsets[pattern]);
        end
      join
      stim_q.delete();
      access_after_release(CTRL);
      read_all_registers();
      read_status(1'b0, 1'b0);
      if (out_iq !== 32'h0 || out_tag !== 4'h0 || out_valid !== 1'b0)
        fail("outputs not zero after both resets");
      load_zones();
      set_acquisition(1'b1);
      push_idle(8);
      push_line(pattern % lines);
      push_line((pattern + 3) % lines);
      wait_drain();
    end

    // one undisturbed table write gives the span of a transfer
    set_acquisition(1'b0);
    @(negedge clk);
    start = cycle + 1;
    write_reg(table_address(0, 250, 0), 32'h3C3C_A5A5);
    span = b_cycle - start + 2;
    $display("rst_both: a table write takes %0d clk cycles", span);

    number = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= span + 1; offset++) begin
        sweep_point(kind, offset, number);
        number = number + 1;
      end

    restore_tables();
    load_zones();
    set_acquisition(1'b1);
    push_idle(8);
    push_line(1 % lines);
    wait_drain();
  endtask

  // --------------------------------------------------------------------------
  // saturate and carrier
  // --------------------------------------------------------------------------

  task automatic play_all_lines(string name);
    setup_case(name);
    set_acquisition(1'b1);
    push_idle(8);
    for (int line = 0; line < lines; line++)
      push_line(line);
    wait_drain();
  endtask

  task automatic run_saturate();
    int rails;
    int i_top;
    int i_bottom;
    int q_top;
    int q_bottom;

    play_all_lines("saturate");
    rails    = 0;
    i_top    = 0;
    i_bottom = 0;
    q_top    = 0;
    q_bottom = 0;
    for (int k = 0; k < int'(meta[3]); k++) begin
      i_top    = i_top + int'(sums[k][31:16] == 16'h7FFF);
      i_bottom = i_bottom + int'(sums[k][31:16] == 16'h8001);
      q_top    = q_top + int'(sums[k][15:0] == 16'h7FFF);
      q_bottom = q_bottom + int'(sums[k][15:0] == 16'h8001);
      if (sums[k][31:16] == 16'h7FFF || sums[k][31:16] == 16'h8001 ||
          sums[k][15:0] == 16'h7FFF || sums[k][15:0] == 16'h8001)
        rails = rails + 1;
    end
    $display("saturate: %0d of %0d sums at a rail (I %0d at 32767, %0d at -32767; Q %0d, %0d)",
             rails, meta[3], i_top, i_bottom, q_top, q_bottom);
    if (i_top == 0 || i_bottom == 0 || q_top == 0 || q_bottom == 0)
      fail("the saturate case misses a rail of I or Q");
  endtask

  // Each sum against the coherent gain of its 16 elements: |sum| is
  // 511/16 times the sum of the element amplitudes when all phases align.
  task automatic run_carrier();
    int  checked;
    real worst;
    real amplitude;
    real wanted;
    real got;
    real single;
    int  number;
    int  lane;
    int  slot;
    int  word;
    logic signed [7:0]  i_part;
    logic signed [7:0]  q_part;
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;

    play_all_lines("carrier");
    checked = 0;
    worst   = 0.0;
    for (int line = 0; line < lines; line++)
      for (int n = 8; n < line_samples[line] / SLOTS; n++)
        for (int j = 0; j < SUBARRAYS; j++)
          for (int t = 0; t < TILES; t++) begin
            amplitude = 0.0;
            single    = 0.0;
            for (int e = 0; e < 16; e++) begin
              lane   = 2 * t + e / 8;
              slot   = 8 * j + e % 8;
              word   = sample_base[line] + n * SLOTS + slot;
              i_part = samples[word][16*lane + 8 +: 8];
              q_part = samples[word][16*lane +: 8];
              amplitude = amplitude + $sqrt(real'(i_part) * real'(i_part) + real'(q_part) * real'(q_part));
              if (e == 0)
                single = amplitude;
            end
            number = (n * SUBARRAYS + j) * TILES + t;
            sum_i  = sums[sum_base[line] + number][31:16];
            sum_q  = sums[sum_base[line] + number][15:0];
            wanted = amplitude * 511.0 / 16.0;
            got    = $sqrt(real'(sum_i) * real'(sum_i) + real'(sum_q) * real'(sum_q));
            if (wanted > 32000.0 || wanted < 64.0)
              continue;
            checked = checked + 1;
            if ((got - wanted) / wanted > worst || (wanted - got) / wanted > worst)
              worst = (got > wanted) ? (got - wanted) / wanted : (wanted - got) / wanted;
            if (got < 0.97 * wanted - 2.0 || got > 1.01 * wanted + 2.0)
              fail($sformatf("carrier line %0d period %0d tag %0d%0d: |sum| %0.1f, coherent gain gives %0.1f (16 x %0.1f)",
                             line, n, t, j, got, wanted, single * 511.0));
          end
    $display("carrier: %0d sums within %0.2f%% of the coherent gain", checked, 100.0 * worst);
    if (checked == 0)
      fail("the carrier case has no steady period to check the coherent gain on");
  endtask

  // --------------------------------------------------------------------------
  // testmode: lines with every clock gate open, rst_n between clk edges
  // --------------------------------------------------------------------------

  // test_mode is high from power-up. Every accumulator then takes each
  // update, and the case's sums follow that, so lines are played without a
  // drop inside. The reset pins then act without a clk edge, so rst_n is
  // also dropped between edges in mid-line, where out_valid must fall at once.
  task automatic run_testmode();
    int inst;
    int presented;

    if (test_mode !== 1'b1)
      fail("test_mode is not high");
    play_all_lines("testmode");

    // rst_n a quarter period after a falling clk edge, in mid-line
    presented = 0;
    for (int offset = 0; offset < MODE_RESETS; offset++) begin
      inst = line_inst;
      push_line(offset % lines);
      wait_sample(inst, 2 * SLOTS + offset);
      #(period_ns / 4.0);
      presented = presented + int'(out_valid === 1'b1);
      fork
        pulse_rst_n();
        begin
          #(period_ns / 8.0);
          if (out_valid !== 1'b0)
            fail($sformatf("out_valid is %b after rst_n fell in test mode, before the next clk edge", out_valid));
        end
      join
      wait_drain();
    end

    // the next line after the resets
    push_line(0);
    wait_drain();

    $display("testmode: %0d of %0d resets fell while a sum was presented", presented, MODE_RESETS);
    if (presented == 0)
      fail("no test-mode reset fell while a sum was presented");
  endtask

  // --------------------------------------------------------------------------
  // period: a line of more than 2,048 periods, zone 2 from period 2,048
  // --------------------------------------------------------------------------

  task automatic run_period();
    int periods;

    setup_case("period");
    set_acquisition(1'b1);
    push_idle(8);
    push_line(0);
    wait_drain();

    set_acquisition(1'b0);
    write_reg(ZONE_BASE, LONG_ZONE);
    set_acquisition(1'b1);
    periods   = LONG_ZONE + LONG_AFTER;
    long_line = 1'b1;
    push_idle(8);
    push_line(0, LINE_GAP, 0, periods * SLOTS);
    $display("period: line of %0d periods, zone 2 from period %0d", periods, LONG_ZONE);
    wait_drain();
    long_line = 1'b0;
  endtask

  // ==========================================================================
  // Start and verdict
  // ==========================================================================

  int watchdog_cycles;

  task automatic finish_run(bit need_sums);
    wait_drain();
    repeat (40) @(negedge clk);
    foreach (exp_q[i])
      if (exp_q[i].kind == MUST)
        fail($sformatf("line %0d sum %0d never arrived", exp_q[i].line, exp_q[i].index));
    if (need_sums && sums_matched == 0)
      fail("the run checked no sum");
    close_figure();
    $display("sums expected %0d, matched %0d, cut %0d, samples %0d, cycles %0d",
             expected_total, sums_matched, sums_cut, port_samples, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog time-out", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end

  initial begin
    string test;
    int    seed;

    errors             = 0;
    stim_q.delete();
    exp_q.delete();
    start_pending      = 1'b0;
    line_inst          = 0;
    cur_line           = -1;
    cur_index          = -1;
    cur_acquired       = 1'b0;
    have_last          = 1'b0;
    last_valid_cycle   = 0;
    acq_expect         = 1'b0;
    acq_settled        = 0;
    clk_quiet_until    = 0;
    stop_armed         = 1'b0;
    stop_lo            = 0;
    stop_hi            = 0;
    cut_inst           = -1;
    ignore_outputs     = 1'b0;
    port_samples       = 0;
    checking           = 1'b0;
    hold_iq            = '0;
    hold_tag           = '0;
    purge_at           = -1;
    out_reset_seen     = 1'b0;
    expected_total     = 0;
    sums_matched       = 0;
    sums_cut           = 0;
    fig_inst           = -1;
    fig_first          = 0;
    fig_last           = 0;
    fig_count          = 0;
    fig_span           = 0;
    fig_steps          = 0;
    axi_epoch          = 0;
    axi_checking       = 1'b0;
    axi_busy           = IDLE_BUS;
    aw_seen            = 1'b0;
    w_seen             = 1'b0;
    b_wait             = 1'b0;
    r_wait             = 1'b0;
    reg_low            = 0;
    rst_low            = 0;
    rst_low_reg        = 0;
    write_accept_cycle = 0;
    read_accept_cycle  = 0;
    b_cycle            = 0;
    r_cycle            = 0;
    b_first_cycle      = 0;
    r_first_cycle      = 0;
    accepts            = 0;
    last_release_cycle = 0;
    ctrl_shadow        = 1'b0;
    long_line          = 1'b0;
    lines              = 0;
    case_name          = "none";
    foreach (zone_shadow[z])
      zone_shadow[z] = 16'hFFFF;
    foreach (table_known[w]) begin
      table_known[w]  = 1'b0;
      table_shadow[w] = '0;
    end

    adc_valid     = 1'b0;
    tx_line_start = 1'b0;
    adc_data      = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_mode       = (test == "testmode");
    rng_state       = 32'h9E3779B9 ^ unsigned'(seed);
    watchdog_cycles = 120000;

    power_up();
    case (test)
      "workload":   run_workload();
      "drops":      run_drops();
      "linestart":  run_linestart();
      "acq":        run_acq();
      "axi":        run_axi();
      "rst_clk":    run_rst_clk();
      "rst_reg":    run_rst_reg();
      "rst_window": run_rst_window();
      "rst_both":   run_rst_both();
      "saturate":   run_saturate();
      "carrier":    run_carrier();
      "testmode":   run_testmode();
      "period":     run_period();
      default:      fail({"unknown test ", test});
    endcase
    finish_run(test != "axi");
  end

endmodule
