// ----------------------------------------------------------------
// tfe_tb.sv   Self-checking top-level testbench of Deyang-TFE
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module tfe_tb;

  import tfe_model_pkg::*;

  // LISTEN_MIXERS of the design as instantiated below
  localparam int MIXERS = 1;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_SENSE_LINES  = 12'h008;
  localparam logic [11:0] ADDR_LISTEN_LINES = 12'h00C;
  localparam logic [11:0] ADDR_LEARN_SHIFT  = 12'h010;
  localparam logic [11:0] ADDR_HOP_MARGIN   = 12'h014;
  localparam logic [11:0] ADDR_SENSE_INIT   = 12'h018;
  localparam logic [11:0] ADDR_CAND_MASK    = 12'h01C;
  localparam logic [11:0] ADDR_STATUS       = 12'h020;
  localparam logic [11:0] ADDR_PRIMED       = 12'h024;
  localparam logic [11:0] ADDR_LINE_EARLY   = 12'h028;
  localparam logic [11:0] ADDR_LINE_MISSING = 12'h02C;
  localparam logic [11:0] ADDR_DROPPED      = 12'h030;
  localparam logic [11:0] ADDR_HOP_COUNT    = 12'h034;
  localparam logic [11:0] ADDR_BIST_FAIL    = 12'h038;
  localparam logic [11:0] ADDR_SPEC_LANE    = 12'h03C;
  localparam logic [11:0] ADDR_BIST_CTRL    = 12'h040;
  localparam logic [11:0] ADDR_CAND_STEP    = 12'h100;
  localparam logic [11:0] ADDR_SPECTRUM     = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h5446_4531;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // ----------------------------------------------------------------
  // Ports and design
  // ----------------------------------------------------------------

  logic        clk_core    = 0;
  logic        clk_cfg     = 0;
  logic        rst_core_n  = 0;
  logic        rst_cfg_n   = 0;
  logic        tcon_line   = 0;
  logic        tcon_frame  = 0;
  logic        smp_valid   = 0;
  logic [95:0] smp_data    = '0;
  logic        res_valid;
  logic        res_ready   = 1;
  logic [63:0] res_data;
  logic [7:0]  exc_phase;
  logic        exc_hop;
  logic        cfg_awvalid = 0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr  = '0;
  logic        cfg_wvalid  = 0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata   = '0;
  logic [3:0]  cfg_wstrb   = '0;
  logic        cfg_bvalid;
  logic        cfg_bready  = 1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr  = '0;
  logic        cfg_rvalid;
  logic        cfg_rready  = 1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        bist_start  = 0;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode   = 0;
  logic        scan_en     = 0;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  tfe_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .tcon_line   (tcon_line),
    .tcon_frame  (tcon_frame),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .exc_phase   (exc_phase),
    .exc_hop     (exc_hop),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Run control and reporting
  // ----------------------------------------------------------------

  string  test_name   = "workload";
  real    period_ns   = 6.25;
  int     errors      = 0;
  longint cycle       = 0;
  longint cycle_limit = 400000;

  int     error_kinds [string];

  // At most six errors of each kind are printed
  function automatic void fail(string text);
    string kind;
    errors++;
    kind = text.substr(0, 11);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 6)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  cycle %0d: %s", cycle, text);
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // The stimulus is applied a quarter period after each clk_core edge and
  // every port is sampled three quarters in, so that nothing races an edge.
  event ev_drive;

  real quarter_ns [4];

  function automatic real to_ps(real value_ns);
    return $floor(value_ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 6.25;
    void'($value$plusargs("test=%s", test_name));
    quarter_ns[0] = to_ps(period_ns / 4.0);
    quarter_ns[1] = to_ps(period_ns / 2.0) - quarter_ns[0];
    quarter_ns[2] = to_ps(3.0 * period_ns / 4.0) - to_ps(period_ns / 2.0);
    quarter_ns[3] = to_ps(period_ns) - to_ps(3.0 * period_ns / 4.0);
    #(to_ps(period_ns / 2.0));
    forever begin
      clk_core = 1;
      clk_cfg  = ~clk_cfg;
      cycle    = cycle + 1;
      #(quarter_ns[0]);
      drive_stimulus();
      ->ev_drive;
      #(quarter_ns[1]);
      clk_core = 0;
      #(quarter_ns[2]);
      monitor();
      #(quarter_ns[3]);
    end
  end

  // Cycle c runs from edge c to edge c + 1, and clk_cfg rises at odd edges,
  // so an even cycle ends at a clk_cfg edge.
  task automatic next_cycle();
    @(ev_drive);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(ev_drive);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(ev_drive);
  endtask

  task automatic cfg_align();
    @(ev_drive);
    while (cycle % 2 == 0)
      @(ev_drive);
  endtask

  // ----------------------------------------------------------------
  // Records of every cycle
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [95:0] data;
    logic        valid;
    logic        line;
    logic        frame;
    logic        core_reset;
    logic        cfg_reset;
    logic        bist;
    logic [7:0]  exc_phase;
    logic        exc_hop;
    logic        bist_done;
    logic        bist_fail;
  } record_t;

  typedef logic [127:0][31:0] copy_t;

  record_t records [$];
  int      version_of [$];
  copy_t   versions [$];
  copy_t   copy;

  typedef struct {
    longint      cycle;
    logic [63:0] word;
  } delivered_t;

  delivered_t delivered [$];

  // ----------------------------------------------------------------
  // Register file as seen by the bench
  // ----------------------------------------------------------------

  function automatic logic [11:0] word_address(logic [11:0] addr);
    return {addr[11:2], 2'b00};
  endfunction

  function automatic bit is_cand_step(logic [11:0] addr);
    return word_address(addr) >= ADDR_CAND_STEP && word_address(addr) < ADDR_CAND_STEP + 12'd96;
  endfunction

  function automatic bit is_spectrum(logic [11:0] addr);
    return word_address(addr) >= ADDR_SPECTRUM && word_address(addr) < 12'h800;
  endfunction

  function automatic bit is_core_value(logic [11:0] addr);
    logic [11:0] a;
    a = word_address(addr);
    return a >= ADDR_STATUS && a <= ADDR_BIST_FAIL && a != ADDR_DROPPED;
  endfunction

  function automatic bit is_core_side(logic [11:0] addr);
    return is_core_value(addr) || word_address(addr) == ADDR_DROPPED;
  endfunction

  function automatic bit is_core_resource(logic [11:0] addr);
    return is_spectrum(addr) || word_address(addr) == ADDR_BIST_CTRL;
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    return word_address(addr) <= ADDR_BIST_CTRL || is_cand_step(addr) || is_spectrum(addr);
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    case (word_address(addr))
      ADDR_CTRL:         return 32'h3;
      ADDR_SENSE_LINES:  return 32'h1F;
      ADDR_LISTEN_LINES: return 32'h1F;
      ADDR_LEARN_SHIFT:  return 32'h7;
      ADDR_HOP_MARGIN:   return 32'h7;
      ADDR_SENSE_INIT:   return 32'h1F;
      ADDR_CAND_MASK:    return 32'hFF_FFFF;
      ADDR_SPEC_LANE:    return 32'h7;
      default:           return is_cand_step(addr) ? 32'hFF_FFFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    case (word_address(addr))
      ADDR_ID:           return ID_VALUE;
      ADDR_SENSE_LINES:  return 32'd3;
      ADDR_LISTEN_LINES: return 32'd3;
      ADDR_LEARN_SHIFT:  return 32'd5;
      ADDR_HOP_MARGIN:   return 32'd2;
      ADDR_CAND_MASK:    return 32'hFF_FFFF;
      default:           return is_cand_step(addr) ? 32'(13107 * (int'(word_address(addr) - ADDR_CAND_STEP) / 4 + 4)) : 32'd0;
    endcase
  endfunction

  function automatic copy_t reset_copy();
    copy_t value;
    for (int i = 0; i < 128; i++)
      value[i] = reset_value(12'(4 * i));
    return value;
  endfunction

  function automatic regs_t regs_of(copy_t value, bit cfg_reset);
    regs_t regs;
    regs.hop_en       = value[ADDR_CTRL >> 2][0];
    regs.gate_open    = value[ADDR_CTRL >> 2][1];
    regs.sense_lines  = value[ADDR_SENSE_LINES >> 2][4:0];
    regs.listen_lines = value[ADDR_LISTEN_LINES >> 2][4:0];
    regs.learn_shift  = value[ADDR_LEARN_SHIFT >> 2][2:0];
    regs.hop_margin   = value[ADDR_HOP_MARGIN >> 2][2:0];
    regs.sense_init   = value[ADDR_SENSE_INIT >> 2][4:0];
    regs.cand_mask    = value[ADDR_CAND_MASK >> 2][23:0];
    for (int k = 0; k < CANDIDATES; k++)
      regs.cand_step[k] = value[(ADDR_CAND_STEP >> 2) + k][23:0];
    regs.cfg_reset    = cfg_reset;
    return regs;
  endfunction

  // ----------------------------------------------------------------
  // Stimulus state
  // ----------------------------------------------------------------

  // Panel timing
  bit     panel_on        = 0;
  int     panel_position  = 0;
  int     panel_interval  = 0;
  int     panel_line      = 0;
  int     frame_lines     = 0;
  int     lines_in_frame  = 0;
  int     line_plan [int];
  bit     frame_plan [int];
  bit     frame_explicit  = 0;
  longint stray_frame_at  = -1;

  // Sample content
  int     display_table [LANES][LINE_LENGTH];
  int     display_gain    = 0;
  int     slot0_gain      = 0;
  int     touch_base      = 0;
  int     touch_slope     = 0;
  int     touch_offset    = 0;
  int     exc_delay       = 2;
  int     tone_gain       = 0;
  int     tone_step       = 0;
  int     tone_phase      = 0;
  int     tone2_gain      = 0;
  int     tone2_step      = 0;
  int     tone2_phase     = 0;
  int     random_span     = 0;
  bit     virus           = 0;
  int     burst_line      = -1;
  int     burst_length [LANES];
  int     burst_value [LANES];
  int     level_gain      = 0;
  bit     level_flip [int];
  int     touch_sine [256];
  int     tone_sine [1024];
  logic [7:0] exc_history [8];
  int unsigned seed       = 32'h2468_ACE1;

  // Validity and egress
  int     valid_gap_percent = 0;
  int     valid_gap_left    = 0;
  int     ready_mode        = 0;
  int     ready_gap_permil  = 0;
  int     ready_gap_max     = 1;
  int     ready_gap_left    = 0;
  int     ready_percent     = 100;
  longint ready_low_until   = -1;

  function automatic int unsigned random_next();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_range(int span);
    return int'(random_next() % (2 * span + 1)) - span;
  endfunction

  initial begin
    for (int i = 0; i < 256; i++)
      touch_sine[i] = int'($floor(1024.0 * $sin(2.0 * 3.14159265358979 * (i + 0.5) / 256.0) + 0.5));
    for (int i = 0; i < 1024; i++)
      tone_sine[i] = int'($floor(1024.0 * $sin(2.0 * 3.14159265358979 * (i + 0.5) / 1024.0) + 0.5));
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < LINE_LENGTH; p++)
        display_table[l][p] = random_range(1023);
    foreach (exc_history[i])
      exc_history[i] = 0;
  end

  // ----------------------------------------------------------------
  // Stimulus of one cycle
  // ----------------------------------------------------------------

  function automatic bit frame_pulse(int pulse);
    if (frame_explicit)
      return frame_plan.exists(pulse);
    if (frame_lines == 0)
      return 0;
    if (lines_in_frame >= frame_lines) begin
      lines_in_frame = 1;
      return 1;
    end
    lines_in_frame++;
    return 0;
  endfunction

  function automatic int sample_of(int lane, int position, logic [7:0] excitation);
    int channel;
    int value;
    channel = CHANNELS * lane + position % CHANNELS;
    if (virus)
      return ((position + panel_line) % 2 == 0) ? 2047 : -2048;
    value = (display_gain * display_table[lane][position % LINE_LENGTH]) >>> 10;
    if (slot0_gain != 0 && position % LINE_LENGTH < CHANNELS)
      value += (panel_line % 2 == 0) ? slot0_gain : -slot0_gain;
    value += ((touch_base + touch_slope * channel) * touch_sine[8'(excitation + 8'(touch_offset))]) >>> 10;
    value += (tone_gain * tone_sine[(tone_phase >> 14) & 1023]) >>> 10;
    value += (tone2_gain * tone_sine[(tone2_phase >> 14) & 1023]) >>> 10;
    if (random_span != 0)
      value += random_range(random_span);
    if (panel_line == burst_line && position < burst_length[lane])
      value += burst_value[lane];
    value += (lane % 2 == 0) ? level_gain : -level_gain;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  function automatic void drive_stimulus();
    logic [7:0] excitation;
    exc_history[cycle % 8] = exc_phase;
    excitation = exc_history[(cycle - exc_delay) % 8];

    // Line sync
    tcon_line  = 0;
    tcon_frame = 0;
    if (panel_on) begin
      if (panel_position >= panel_interval) begin
        panel_position = 0;
        panel_line++;
        panel_interval = line_plan.exists(panel_line) ? line_plan[panel_line] : LINE_LENGTH;
        tcon_line      = 1;
        tcon_frame     = frame_pulse(panel_line);
        if (level_flip.exists(panel_line))
          level_gain = -level_gain;
      end
    end
    if (cycle == stray_frame_at)
      tcon_frame = 1;

    // Samples
    for (int l = 0; l < LANES; l++)
      smp_data[12 * l +: 12] = 12'(sample_of(l, panel_position, excitation));
    tone_phase  = (tone_phase + tone_step) & 32'hFF_FFFF;
    tone2_phase = (tone2_phase + tone2_step) & 32'hFF_FFFF;
    if (panel_on)
      panel_position++;

    // Validity
    if (valid_gap_left > 0) begin
      smp_valid = 0;
      valid_gap_left--;
    end else if (valid_gap_percent != 0 && random_next() % 100 < valid_gap_percent) begin
      smp_valid      = 0;
      valid_gap_left = int'(random_next() % 3);
    end else begin
      smp_valid = 1;
    end

    // Egress
    if (cycle < ready_low_until) begin
      res_ready = 0;
    end else if (ready_mode == 1) begin
      if (ready_gap_left > 0) begin
        res_ready = 0;
        ready_gap_left--;
      end else if (random_next() % 1000 < ready_gap_permil) begin
        res_ready      = 0;
        ready_gap_left = int'(random_next() % ready_gap_max);
      end else begin
        res_ready = 1;
      end
    end else if (ready_mode == 2) begin
      res_ready = (random_next() % 100) < ready_percent;
    end else begin
      res_ready = 1;
    end
  endfunction

  // Next pulse of the panel, as a cycle
  function automatic longint next_pulse_cycle();
    return cycle + (panel_interval - panel_position);
  endfunction

  task automatic wait_line(int line);
    while (panel_line < line)
      @(ev_drive);
  endtask

  // Returns at the drive time of the cycle with the given panel position
  task automatic wait_position(int position);
    @(ev_drive);
    while (panel_position - 1 != position)
      @(ev_drive);
  endtask

  task automatic panel_start(int lines_per_frame, int first_frame);
    frame_lines    = lines_per_frame;
    lines_in_frame = lines_per_frame - first_frame;
    panel_line     = -1;
    panel_interval = 0;
    panel_position = 0;
    panel_on       = 1;
    wait_line(0);
  endtask

  // ----------------------------------------------------------------
  // Monitor state
  // ----------------------------------------------------------------

  bit     core_sync [2]    = '{0, 0};
  bit     cfg_sync [2]     = '{0, 0};
  bit     cfg_state        = 1;
  bit     core_was_reset   = 0;
  bit     cfg_was_reset    = 0;
  bit     core_at_rest     = 0;
  bit     cfg_at_rest      = 0;
  longint first_reset      = -1;
  longint first_cfg_reset  = -1;
  bit     last_res_valid   = 0;
  bit     last_transfer    = 1;
  logic [63:0] last_res_data;

  // clk_cfg edge flags, valid at the drive time after the edge
  bit          edge_aw;
  bit          edge_w;
  bit          edge_b;
  bit          edge_ar;
  bit          edge_r;
  bit          edge_reset;
  longint      edge_cycle;
  logic [1:0]  edge_bresp;
  logic [1:0]  edge_rresp;
  logic [31:0] edge_rdata;

  // Write in the register file
  bit          pending_aw   = 0;
  bit          pending_w    = 0;
  logic [11:0] pending_addr;
  logic [31:0] pending_data;
  logic [3:0]  pending_strb;
  longint      effect_cycle = -1;
  logic [11:0] effect_addr;
  logic [31:0] effect_data;
  logic [3:0]  effect_strb;

  bit     write_busy       = 0;
  bit     read_busy        = 0;
  longint write_idle_since = 0;
  longint read_idle_since  = 0;

  // BIST
  longint bist_fall        = -1;
  int     bist_runs        = 0;
  typedef struct {
    longint earliest;
    longint latest;
    bit     certain;
    string  source;
  } bist_request_t;
  bist_request_t bist_requests [$];
  longint bist_running_from = -1;

  int     exc_hop_pulses   = 0;

  // ----------------------------------------------------------------
  // Monitor of one cycle
  // ----------------------------------------------------------------

  function automatic void mark_bist(longint from, longint to);
    for (longint c = from; c <= to; c++)
      if (c > 0 && c < records.size())
        records[c].bist = 1;
  endfunction

  function automatic void bist_finished(longint done_cycle);
    longint start;
    bit matched;
    start = done_cycle - BIST_CYCLES;
    mark_bist(start, done_cycle - 1);
    bist_runs++;
    if (bist_fall >= 0 && bist_fall > start - 10 && done_cycle - bist_fall != BIST_CYCLES)
      fail($sformatf("bist_done low for %0d cycles, expected %0d", done_cycle - bist_fall, BIST_CYCLES));

    // Requests before the end of this run started it or were ignored
    matched = 0;
    for (int i = 0; i < bist_requests.size(); i++)
      if (bist_requests[i].earliest <= start && start <= bist_requests[i].latest)
        matched = 1;
    for (int i = bist_requests.size() - 1; i >= 0; i--)
      if (bist_requests[i].earliest < done_cycle) begin
        if (!matched && bist_requests[i].certain && bist_requests[i].latest < start)
          fail($sformatf("BIST requested by %s at cycle %0d started only at cycle %0d", bist_requests[i].source,
                         bist_requests[i].earliest, start));
        bist_requests.delete(i);
      end
    if (!matched)
      fail($sformatf("BIST ran from cycle %0d without a start request in time", start));
    bist_fall         = -1;
    bist_running_from = -1;
  endfunction

  function automatic void monitor();
    record_t record;
    bit core_edge_reset;
    bit cfg_edge_reset;
    bit cfg_edge;
    bit transfer;

    // Reset synchronizers of both domains
    core_edge_reset = !core_sync[1] || !core_sync[0];
    core_sync[1]    = core_sync[0];
    core_sync[0]    = rst_core_n;
    cfg_edge        = (cycle % 2 == 0);
    cfg_edge_reset  = 0;
    if (cfg_edge) begin
      cfg_edge_reset = !cfg_sync[1] || !cfg_sync[0];
      cfg_sync[1]    = cfg_sync[0];
      cfg_sync[0]    = rst_cfg_n;
      if (cfg_edge_reset && first_cfg_reset < 0)
        first_cfg_reset = cycle;
    end
    if (core_edge_reset && first_reset < 0)
      first_reset = cycle;

    // Outputs of the cycle after a core reset edge
    if (first_reset >= 0 && cycle > first_reset) begin
      if ($isunknown({res_valid, exc_hop, exc_phase, bist_done, bist_fail}))
        fail("unknown value on a clk_core output");
      if (core_at_rest && (res_valid !== 0 || exc_phase !== 0 || exc_hop !== 0 || bist_done !== 0 || bist_fail !== 0))
        fail("clk_core outputs not at rest during core reset");
      if (res_valid && $isunknown(res_data))
        fail("unknown res_data with res_valid");
      if (!core_was_reset && last_res_valid && !last_transfer && (res_valid !== 1 || res_data !== last_res_data))
        fail("res_valid or res_data changed without a transfer");
    end

    transfer = res_valid === 1 && res_ready === 1;
    if (first_reset >= 0 && cycle > first_reset && transfer)
      delivered.push_back('{cycle: cycle, word: res_data});
    last_res_valid = res_valid === 1;
    last_transfer  = transfer;
    last_res_data  = res_data;
    if (exc_hop === 1 && first_reset >= 0 && cycle > first_reset) begin
      exc_hop_pulses++;
    end

    // BIST outputs
    if (first_reset >= 0 && cycle > first_reset && !core_was_reset && records.size() > 0) begin
      if (bist_done === 1 && records[records.size() - 1].bist_done === 0)
        bist_finished(cycle);
      if (bist_done === 0 && records[records.size() - 1].bist_done === 1)
        bist_fall = cycle;
      if (bist_fail === 1)
        fail("bist_fail with functional memories");
    end
    if (core_edge_reset && !core_was_reset) begin
      if (bist_running_from >= 0)
        mark_bist(bist_running_from, cycle - 1);
      bist_running_from = -1;
      bist_requests.delete();
      bist_fall = -1;
    end
    core_was_reset = core_edge_reset;
    core_at_rest   = !core_sync[1];

    // clk_cfg outputs and handshakes at the end of an even cycle
    if (cfg_edge) begin
      if (first_cfg_reset >= 0 && cycle > first_cfg_reset) begin
        if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
          fail("unknown value on an AXI4-Lite output");
        if (cfg_at_rest && (cfg_awready !== 0 || cfg_wready !== 0 || cfg_arready !== 0 || cfg_bvalid !== 0
                              || cfg_rvalid !== 0))
          fail("AXI4-Lite outputs not at rest during clk_cfg reset");
        if (!cfg_at_rest && !write_busy && cycle >= write_idle_since && (cfg_awready !== 1 || cfg_wready !== 1))
          fail("cfg_awready or cfg_wready low while the write side is idle");
        if (!cfg_at_rest && !read_busy && cycle >= read_idle_since && cfg_arready !== 1)
          fail("cfg_arready low while the read side is idle");
        if (cfg_bvalid === 1 && !write_busy)
          fail("write response without a write");
        if (cfg_rvalid === 1 && !read_busy)
          fail("read response without a read");
      end
      edge_aw    = cfg_awvalid && cfg_awready === 1;
      edge_w     = cfg_wvalid && cfg_wready === 1;
      edge_b     = cfg_bvalid === 1 && cfg_bready;
      edge_ar    = cfg_arvalid && cfg_arready === 1;
      edge_r     = cfg_rvalid === 1 && cfg_rready;
      edge_bresp = cfg_bresp;
      edge_rresp = cfg_rresp;
      edge_rdata = cfg_rdata;
      edge_cycle = cycle;
      edge_reset = cfg_edge_reset;

      // Register file as the bench expects it
      if (effect_cycle == cycle && !cfg_edge_reset) begin
        if (is_mapped(effect_addr) && !is_core_resource(effect_addr) && field_mask(effect_addr) != 0) begin
          logic [31:0] bytes;
          logic [31:0] value;
          bytes = {{8{effect_strb[3]}}, {8{effect_strb[2]}}, {8{effect_strb[1]}}, {8{effect_strb[0]}}};
          value = copy[word_address(effect_addr) >> 2];
          value = ((value & ~bytes) | (effect_data & bytes)) & field_mask(effect_addr);
          copy[word_address(effect_addr) >> 2] = value;
        end
      end
      if (effect_cycle == cycle)
        effect_cycle = -1;
      if (edge_aw) begin
        pending_aw   = 1;
        pending_addr = cfg_awaddr;
      end
      if (edge_w) begin
        pending_w    = 1;
        pending_data = cfg_wdata;
        pending_strb = cfg_wstrb;
      end
      if (pending_aw && pending_w) begin
        effect_cycle = cycle + 2;
        effect_addr  = pending_addr;
        effect_data  = pending_data;
        effect_strb  = pending_strb;
        pending_aw   = 0;
        pending_w    = 0;
      end
      if (cfg_edge_reset) begin
        copy         = reset_copy();
        pending_aw   = 0;
        pending_w    = 0;
        effect_cycle = -1;
      end
      cfg_was_reset = cfg_edge_reset;
      cfg_state     = cfg_edge_reset;
      cfg_at_rest   = !cfg_sync[1];
    end
    if (versions.size() == 0 || versions[versions.size() - 1] != copy)
      versions.push_back(copy);

    // Record
    record.data       = smp_data;
    record.valid      = smp_valid;
    record.line       = tcon_line;
    record.frame      = tcon_frame;
    record.core_reset = core_edge_reset;
    record.cfg_reset  = cfg_state;
    record.bist       = 0;
    record.exc_phase  = exc_phase;
    record.exc_hop    = exc_hop;
    record.bist_done  = bist_done;
    record.bist_fail  = bist_fail;
    while (records.size() < cycle) begin
      records.push_back('0);
      version_of.push_back(versions.size() - 1);
    end
    records.push_back(record);
    version_of.push_back(versions.size() - 1);

    if (cycle >= cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ----------------------------------------------------------------
  // AXI4-Lite master
  // ----------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [1:0]  resp;
    longint      start;
    longint      finish;
    bit          abandoned;
    int          spec_lane;
    bit          either;
  } access_t;

  access_t accesses [$];

  // Latency limits in clk_core cycles
  localparam int REGISTER_LATENCY = 4;
  localparam int CORE_LATENCY     = 16;

  function automatic void check_register_read(access_t a);
    copy_t at_start;
    logic [31:0] expected;
    if (a.abandoned)
      return;
    if (!is_mapped(a.addr)) begin
      if (a.resp !== DECERR)
        fail($sformatf("read of unmapped 0x%03h gave response %0d", a.addr, a.resp));
      return;
    end
    if (is_core_resource(a.addr) || is_core_side(a.addr)) begin
      if (a.finish - a.start > CORE_LATENCY)
        fail($sformatf("read of 0x%03h took %0d cycles", a.addr, a.finish - a.start));
      return;
    end
    if (a.finish - a.start > REGISTER_LATENCY)
      fail($sformatf("read of 0x%03h took %0d cycles", a.addr, a.finish - a.start));
    if (a.resp !== OKAY)
      fail($sformatf("read of 0x%03h gave response %0d", a.addr, a.resp));
    at_start = versions[version_of[a.start]];
    expected = at_start[word_address(a.addr) >> 2];
    if (a.either && a.data === versions[version_of[a.start + 2]][word_address(a.addr) >> 2])
      return;
    if (a.data !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", a.addr, a.data, expected));
  endfunction

  function automatic void check_register_write(access_t a);
    if (a.abandoned)
      return;
    if (!is_mapped(a.addr)) begin
      if (a.resp !== DECERR)
        fail($sformatf("write of unmapped 0x%03h gave response %0d", a.addr, a.resp));
      return;
    end
    if (is_core_resource(a.addr)) begin
      if (a.finish - a.start > CORE_LATENCY)
        fail($sformatf("write of 0x%03h took %0d cycles", a.addr, a.finish - a.start));
      return;
    end
    if (a.finish - a.start > REGISTER_LATENCY + 2)
      fail($sformatf("write of 0x%03h took %0d cycles", a.addr, a.finish - a.start));
    if (a.resp !== OKAY)
      fail($sformatf("write of 0x%03h gave response %0d", a.addr, a.resp));
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output access_t a, input int w_delay = 0);
    bit aw_done;
    bit w_done;
    int waited;
    cfg_align();
    a           = '{write: 1, addr: addr, data: data, strb: strb, resp: 2'bxx, start: -1, finish: -1,
                    abandoned: 0, spec_lane: 0, either: 0};
    write_busy  = 1;
    cfg_awaddr  = addr;
    cfg_awvalid = 1;
    cfg_wdata   = data;
    cfg_wstrb   = strb;
    cfg_wvalid  = (w_delay == 0);
    aw_done     = 0;
    w_done      = 0;
    waited      = 0;
    forever begin
      cfg_align();
      waited++;
      if (edge_aw && !aw_done) begin
        aw_done     = 1;
        cfg_awvalid = 0;
        a.start     = edge_cycle;
      end
      if (edge_w && !w_done) begin
        w_done     = 1;
        cfg_wvalid = 0;
        if (edge_cycle > a.start)
          a.start = edge_cycle;
      end
      if (!w_done && waited >= w_delay && !cfg_wvalid)
        cfg_wvalid = 1;
      if (edge_b && aw_done && w_done) begin
        a.resp   = edge_bresp;
        a.finish = edge_cycle;
        break;
      end
      if (edge_reset) begin
        a.abandoned = 1;
        break;
      end
      if (waited > 40) begin
        fail($sformatf("write of 0x%03h has no response", addr));
        a.abandoned = 1;
        break;
      end
    end
    cfg_awvalid      = 0;
    cfg_wvalid       = 0;
    write_busy       = 0;
    write_idle_since = cycle + 3;
    check_register_write(a);
    accesses.push_back(a);
  endtask

  task automatic axi_read(input logic [11:0] addr, output access_t a, input bit either = 0);
    int waited;
    cfg_align();
    a           = '{write: 0, addr: addr, data: 'x, strb: 4'h0, resp: 2'bxx, start: -1, finish: -1,
                    abandoned: 0, spec_lane: int'(copy[ADDR_SPEC_LANE >> 2]), either: either};
    read_busy   = 1;
    cfg_araddr  = addr;
    cfg_arvalid = 1;
    waited      = 0;
    forever begin
      cfg_align();
      waited++;
      if (edge_ar && a.start < 0) begin
        cfg_arvalid = 0;
        a.start     = edge_cycle;
        a.spec_lane = int'(versions[version_of[edge_cycle]][ADDR_SPEC_LANE >> 2]);
      end
      if (edge_r && a.start >= 0) begin
        a.data   = edge_rdata;
        a.resp   = edge_rresp;
        a.finish = edge_cycle;
        break;
      end
      if (edge_reset) begin
        a.abandoned = 1;
        break;
      end
      if (waited > 40) begin
        fail($sformatf("read of 0x%03h has no response", addr));
        a.abandoned = 1;
        break;
      end
    end
    cfg_arvalid     = 0;
    read_busy       = 0;
    read_idle_since = cycle + 3;
    check_register_read(a);
    accesses.push_back(a);
  endtask

  // Two writes to one register, the second presented while the response of
  // the first waits on cfg_bready for the given clk_cfg cycles. Both must be
  // answered and take effect in order.
  task automatic write_behind_response(logic [11:0] addr, logic [31:0] first, logic [31:0] second, int stall);
    access_t a [2];
    bit aw_done;
    bit w_done;
    int presented;
    int answered;
    int held;
    int waited;
    cfg_align();
    foreach (a[i])
      a[i] = '{write: 1, addr: addr, data: (i == 0) ? first : second, strb: 4'hF, resp: 2'bxx, start: -1,
               finish: -1, abandoned: 0, spec_lane: 0, either: 0};
    write_busy  = 1;
    cfg_bready  = 0;
    cfg_awaddr  = addr;
    cfg_wdata   = first;
    cfg_wstrb   = 4'hF;
    cfg_awvalid = 1;
    cfg_wvalid  = 1;
    aw_done     = 0;
    w_done      = 0;
    presented   = 0;
    answered    = 0;
    held        = 0;
    waited      = 0;
    while (answered < 2) begin
      cfg_align();
      waited++;

      // Address and data of the write presented now
      if (edge_aw && !aw_done) begin
        aw_done            = 1;
        cfg_awvalid        = 0;
        a[presented].start = edge_cycle;
      end
      if (edge_w && !w_done) begin
        w_done     = 1;
        cfg_wvalid = 0;
        if (edge_cycle > a[presented].start)
          a[presented].start = edge_cycle;
      end
      if (aw_done && w_done && presented == 0) begin
        presented   = 1;
        aw_done     = 0;
        w_done      = 0;
        cfg_wdata   = second;
        cfg_awvalid = 1;
        cfg_wvalid  = 1;
      end

      // Responses, the first one held
      if (edge_b) begin
        a[answered].resp   = edge_bresp;
        a[answered].finish = edge_cycle;
        answered++;
      end
      if (cfg_bvalid === 1 && !cfg_bready) begin
        held++;
        if (held > stall)
          cfg_bready = 1;
      end
      if (waited > 60) begin
        fail($sformatf("write of 0x%03h behind a held response has no response", addr));
        break;
      end
    end
    cfg_awvalid      = 0;
    cfg_wvalid       = 0;
    cfg_bready       = 1;
    write_busy       = 0;
    write_idle_since = cycle + 3;
    if (a[0].resp !== OKAY || a[1].resp !== OKAY)
      fail($sformatf("writes of 0x%03h behind a held response gave responses %0d and %0d", addr, a[0].resp,
                     a[1].resp));
    if (answered == 2)
      check_register_write(a[1]);
    accesses.push_back(a[0]);
    accesses.push_back(a[1]);
  endtask

  // A read whose data waits on cfg_rready for the given clk_cfg cycles. The
  // data must hold until the transfer, and the latency counts to the first
  // edge at which the data was offered.
  task automatic read_held(logic [11:0] addr, int stall);
    access_t a;
    logic [31:0] offered;
    int held;
    int waited;
    cfg_align();
    a           = '{write: 0, addr: addr, data: 'x, strb: 4'h0, resp: 2'bxx, start: -1, finish: -1,
                    abandoned: 0, spec_lane: int'(copy[ADDR_SPEC_LANE >> 2]), either: 0};
    read_busy   = 1;
    cfg_rready  = 0;
    cfg_araddr  = addr;
    cfg_arvalid = 1;
    held        = 0;
    waited      = 0;
    forever begin
      cfg_align();
      waited++;
      if (edge_ar && a.start < 0) begin
        cfg_arvalid = 0;
        a.start     = edge_cycle;
        a.spec_lane = int'(versions[version_of[edge_cycle]][ADDR_SPEC_LANE >> 2]);
      end
      if (edge_r && a.start >= 0) begin
        a.data = edge_rdata;
        a.resp = edge_rresp;
        if (edge_rdata !== offered)
          fail($sformatf("read of 0x%03h changed its data while cfg_rready was low", addr));
        break;
      end
      if (cfg_rvalid === 1 && a.start >= 0) begin
        if (held == 0) begin
          offered  = cfg_rdata;
          a.finish = edge_cycle + 2;
        end
        held++;
        if (held > stall)
          cfg_rready = 1;
      end
      if (waited > 40) begin
        fail($sformatf("read of 0x%03h held by cfg_rready has no response", addr));
        a.abandoned = 1;
        break;
      end
    end
    cfg_arvalid     = 0;
    cfg_rready      = 1;
    read_busy       = 0;
    read_idle_since = cycle + 3;
    check_register_read(a);
    accesses.push_back(a);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    access_t a;
    axi_write(addr, data, 4'hF, a);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    access_t a;
    axi_read(addr, a);
    data = a.data;
  endtask

  task automatic peek(logic [11:0] addr);
    access_t a;
    axi_read(addr, a);
  endtask

  // ----------------------------------------------------------------
  // Resets and BIST
  // ----------------------------------------------------------------

  longint core_release_at = -1;
  longint cfg_release_at  = -1;

  task automatic core_reset_pulse(int cycles);
    core_release_at = cycle + cycles;
    rst_core_n      = 0;
    wait_cycles(cycles);
    rst_core_n      = 1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_release_at = cycle + cycles;
    rst_cfg_n      = 0;
    wait_cycles(cycles);
    rst_cfg_n      = 1;
  endtask

  function automatic void forget_bist_requests();
    bist_requests.delete();
    bist_running_from = -1;
  endfunction

  function automatic void request_bist(longint earliest, longint latest, bit certain, string source);
    bist_requests.push_back('{earliest: earliest, latest: latest, certain: certain, source: source});
    if (bist_running_from < 0)
      bist_running_from = earliest;
  endfunction

  task automatic bist_by_register(output access_t a);
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
    if (!a.abandoned && a.resp === OKAY)
      request_bist(a.start - 2, a.finish + 6, 1, "BIST_CTRL");
  endtask

  task automatic bist_by_pin();
    next_cycle();
    bist_start = 1;
    request_bist(cycle + 1, cycle + 6, 1, "bist_start");
    wait_cycles(20);
    bist_start = 0;
  endtask

  task automatic wait_bist_done();
    int runs;
    runs = bist_runs;
    while (bist_runs == runs)
      wait_cycles(16);
    wait_cycles(4);
  endtask

  // ----------------------------------------------------------------
  // Register programming
  // ----------------------------------------------------------------

  task automatic check_reset_values();
    access_t a;
    for (int i = 0; i <= 16; i++)
      peek(12'(4 * i));
    for (int k = 0; k < CANDIDATES; k++)
      peek(ADDR_CAND_STEP + 12'(4 * k));
    axi_read(ADDR_BIST_CTRL, a);
    if (a.resp !== OKAY || a.data !== 0)
      fail($sformatf("BIST_CTRL read 0x%08h with response %0d", a.data, a.resp));
  endtask

  typedef struct {
    int hop_en;
    int gate_open;
    int sense_lines;
    int listen_lines;
    int learn_shift;
    int hop_margin;
    int sense_init;
    int cand_mask;
  } setup_t;

  function automatic setup_t default_setup();
    return '{hop_en: 0, gate_open: 0, sense_lines: 3, listen_lines: 3, learn_shift: 5, hop_margin: 2,
             sense_init: 0, cand_mask: 24'hFF_FFFF};
  endfunction

  task automatic program_setup(setup_t s);
    write_reg(ADDR_CTRL, 32'(s.hop_en | (s.gate_open << 1)));
    write_reg(ADDR_SENSE_LINES, 32'(s.sense_lines));
    write_reg(ADDR_LISTEN_LINES, 32'(s.listen_lines));
    write_reg(ADDR_LEARN_SHIFT, 32'(s.learn_shift));
    write_reg(ADDR_HOP_MARGIN, 32'(s.hop_margin));
    write_reg(ADDR_SENSE_INIT, 32'(s.sense_init));
    write_reg(ADDR_CAND_MASK, 32'(s.cand_mask));
  endtask

  task automatic read_setup();
    peek(ADDR_CTRL);
    peek(ADDR_SENSE_LINES);
    peek(ADDR_LISTEN_LINES);
    peek(ADDR_LEARN_SHIFT);
    peek(ADDR_HOP_MARGIN);
    peek(ADDR_SENSE_INIT);
    peek(ADDR_CAND_MASK);
  endtask

  task automatic read_core_values();
    for (logic [11:0] a = ADDR_STATUS; a <= ADDR_BIST_FAIL; a += 4)
      peek(a);
  endtask

  // Typical panel with a touch and display noise
  task automatic touch_panel();
    display_gain = 350;
    touch_base   = 150;
    touch_slope  = 4;
    random_span  = 4;
  endtask

  function automatic int step_of(int k);
    return int'(copy[(ADDR_CAND_STEP >> 2) + k][23:0]);
  endfunction

  // ----------------------------------------------------------------
  // Replay of the model over the recorded cycles
  // ----------------------------------------------------------------

  typedef struct {
    result_t result;
    longint  cycle;
    int      segment;
    bit      delivered;
  } produced_t;

  produced_t produced [$];
  int        delivered_segment [$];
  longint    segment_end [$];
  tfe_model  model;

  // Matched headers, for figures and intent checks
  typedef struct {
    longint      cycle;
    logic [63:0] word;
  } header_t;

  header_t matched_headers [$];
  longint  residual_from_cycle = -1;
  longint  quiet_end           = -1;
  int      total_dropped       = 0;
  int      dropped_before [longint];

  function automatic logic [63:0] header_mask(logic [63:0] word);
    return word[63] ? (word & ~(64'hFF << 39)) : word;
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[63])
      return $sformatf("header lane %0d cand %0d lines %0d inv %0d strad %0d drop %0d samples %0d window %0d frame %0d",
                       word[62:60], word[59:55], word[54:49], word[48], word[47], word[46:39], word[38:24],
                       word[23:8], word[7:0]);
    return $sformatf("sense ch %0d I 0x%07h Q 0x%07h", word[62:56], word[55:28], word[27:0]);
  endfunction

  // Model values of the registers that the core copies
  function automatic logic [31:0] core_value(logic [11:0] addr, longint c);
    record_t r;
    r = records[c];
    if (r.core_reset)
      return (word_address(addr) == ADDR_STATUS) ? 32'h0001_0000 : 32'h0;
    case (word_address(addr))
      ADDR_STATUS:       return model.status_image() | (32'(r.bist) << 8) | (32'(r.bist_done) << 9)
                                | (32'(r.bist_fail) << 10);
      ADDR_PRIMED:       return model.primed_image();
      ADDR_LINE_EARLY:   return 32'(model.line_early);
      ADDR_LINE_MISSING: return 32'(model.line_missing);
      ADDR_HOP_COUNT:    return 32'(model.hop_count);
      default:           return 32'h0;
    endcase
  endfunction

  typedef struct {
    int     index;
    bit     matched;
    bit     known;
    bit     bist_all;
    bit     bist_any;
    bit     reset_any;
  } pending_t;

  pending_t pending [$];

  function automatic void check_core_resource_response(access_t a, bit reset_at_start, bit reset_during, bit bist_all,
                                                         bit bist_any);
    string what;
    what = $sformatf("%s of 0x%03h (cycles %0d to %0d)", a.write ? "write" : "read", a.addr, a.start, a.finish);
    if (reset_at_start && a.resp !== SLVERR)
      fail($sformatf("%s during core reset gave response %0d", what, a.resp));
    else if (!reset_during && !reset_at_start && is_spectrum(a.addr) && !a.write && bist_all && a.resp !== SLVERR)
      fail($sformatf("%s during BIST gave response %0d", what, a.resp));
    else if (!reset_during && !reset_at_start && !(bist_any && is_spectrum(a.addr) && !a.write) && a.resp !== OKAY)
      fail($sformatf("%s gave response %0d", what, a.resp));
    else if (a.resp !== OKAY && a.resp !== SLVERR)
      fail($sformatf("%s gave response %0d", what, a.resp));
  endfunction

  function automatic void access_window_open(int index);
    pending_t p;
    p = '{index: index, matched: 0, known: 0, bist_all: 1, bist_any: 0, reset_any: 0};
    pending.push_back(p);
  endfunction

  function automatic void access_window_step(longint c);
    for (int i = 0; i < pending.size(); i++) begin
      access_t a;
      a = accesses[pending[i].index];
      if (c >= a.start && c <= a.finish) begin
        if (records[c].bist)
          pending[i].bist_any = 1;
        else
          pending[i].bist_all = 0;
        if (records[c].core_reset)
          pending[i].reset_any = 1;
      end
      if (a.write)
        continue;
      if (is_core_value(a.addr)) begin
        if (c >= a.start - 8 && core_value(a.addr, c) === a.data)
          pending[i].matched = 1;
      end else if (is_spectrum(a.addr)) begin
        int e;
        e = int'(word_address(a.addr) - ADDR_SPECTRUM) / 4;
        if (e >= 240) begin
          pending[i].known = 1;
          if (a.data === 0)
            pending[i].matched = 1;
        end else if (model.spectrum_known[a.spec_lane][e]) begin
          pending[i].known = 1;
          if (model.spectrum[a.spec_lane][e] === a.data)
            pending[i].matched = 1;
        end
      end
    end
  endfunction

  function automatic void access_window_close(longint c);
    for (int i = pending.size() - 1; i >= 0; i--) begin
      access_t a;
      bit reset_at_start;
      a = accesses[pending[i].index];
      if (a.finish != c)
        continue;
      reset_at_start = records[a.start].core_reset;
      if (is_core_resource(a.addr))
        check_core_resource_response(a, reset_at_start, pending[i].reset_any && !reset_at_start,
                                     pending[i].bist_all, pending[i].bist_any);
      else if (a.resp !== OKAY)
        fail($sformatf("read of 0x%03h gave response %0d", a.addr, a.resp));
      if (!a.write && a.resp === OKAY && word_address(a.addr) == ADDR_BIST_CTRL && a.data !== 0)
        fail($sformatf("BIST_CTRL read 0x%08h", a.data));
      if (!a.write && a.resp === OKAY && !pending[i].matched && word_address(a.addr) != ADDR_BIST_CTRL
          && word_address(a.addr) != ADDR_DROPPED) begin
        if (is_core_value(a.addr))
          fail($sformatf("read of 0x%03h at cycle %0d gave 0x%08h, model 0x%08h", a.addr, a.start, a.data,
                         core_value(a.addr, a.start)));
        else if (pending[i].known && !pending[i].bist_any)
          fail($sformatf("SPECTRUM[%0d] of lane %0d at cycle %0d gave 0x%08h, model 0x%08h",
                         int'(word_address(a.addr) - ADDR_SPECTRUM) / 4, a.spec_lane, a.start, a.data,
                         (int'(word_address(a.addr) - ADDR_SPECTRUM) / 4 < 240)
                           ? model.spectrum[a.spec_lane][int'(word_address(a.addr) - ADDR_SPECTRUM) / 4] : 0));
      end
      pending.delete(i);
    end
  endfunction

  task automatic replay();
    int     segment;
    int     next_delivered;
    int     next_access;
    longint last;
    bit     checking;
    int     order [$];

    model               = new(MIXERS);
    model.residual_from = residual_from_cycle < 0 ? 64'h7FFF_FFFF_FFFF : residual_from_cycle;
    segment             = -1;
    next_delivered      = 0;
    checking            = 0;
    last                = records.size() - 3;

    // Accesses in order of their start
    foreach (accesses[i])
      if (!accesses[i].abandoned && accesses[i].start > 0 && accesses[i].finish > 0
          && (is_core_side(accesses[i].addr) || is_core_resource(accesses[i].addr)))
        order.push_back(i);
    order.sort() with (accesses[item].start);
    next_access = 0;

    for (longint c = 1; c <= last; c++) begin
      record_t r;
      regs_t regs;
      cycle_t in;
      r = records[c];

      // Outputs shown in this cycle
      if (checking && !r.core_reset) begin
        if (r.exc_phase !== 8'(model.exc_phase_next()))
          fail($sformatf("exc_phase 0x%02h at cycle %0d, model 0x%02h", r.exc_phase, c, model.exc_phase_next()));
        if (r.exc_hop !== model.exc_hop_next())
          fail($sformatf("exc_hop %0d at cycle %0d, model %0d", r.exc_hop, c, model.exc_hop_next()));
      end

      // Words delivered at the edge ending this cycle belong to the running segment
      while (next_delivered < delivered.size() && delivered[next_delivered].cycle <= c) begin
        delivered_segment.push_back(segment);
        next_delivered++;
      end

      // Stimulus of this cycle
      if (r.core_reset) begin
        if (c == 1 || !records[c - 1].core_reset) begin
          if (segment >= 0)
            segment_end.push_back(c);
          segment++;
        end
        model.reset(c);
        checking = 1;
      end else if (segment >= 0) begin
        in.valid = r.valid;
        in.data  = r.data;
        in.line  = r.line;
        in.frame = r.frame;
        in.bist  = r.bist;
        regs     = regs_of(versions[version_of[c + 1]], records[c + 1].cfg_reset || records[c + 2].cfg_reset);
        if (r.line && (r.frame || !model.locked))
          for (longint d = c - 6; d <= c + 8; d++)
            if (d > 0 && d <= last + 2 && records[d].cfg_reset != records[c].cfg_reset)
              model.corners.push_back($sformatf("cycle %0d: line start %0d cycles from a clk_cfg reset edge", c, d - c));
        model.step(c, in, regs);
        foreach (model.words[i])
          produced.push_back('{result: model.words[i], cycle: c, segment: segment, delivered: 0});
      end

      // Accesses that the model judges
      while (next_access < order.size() && accesses[order[next_access]].start - 64 <= c) begin
        access_window_open(order[next_access]);
        next_access++;
      end
      access_window_step(c);
      access_window_close(c);
    end
    while (next_delivered < delivered.size()) begin
      delivered_segment.push_back(segment);
      next_delivered++;
    end

    foreach (model.corners[i])
      fail($sformatf("stimulus reached an undecided case, %s", model.corners[i]));
  endtask

  // ----------------------------------------------------------------
  // Result stream check
  // ----------------------------------------------------------------

  // Delivered words must be the model's stream with whole words left out,
  // and each header's dropped field must count the words left out before it.
  task automatic match_streams();
    int model_index [$];
    int dut_index [$];
    int segments;
    int mismatches;

    mismatches = 0;
    segments   = 0;
    foreach (produced[i])
      if (produced[i].segment + 1 > segments)
        segments = produced[i].segment + 1;

    for (int s = 0; s < segments; s++) begin
      int last_header;
      int buffer [$];
      int dropped_here;
      model_index.delete();
      dut_index.delete();
      foreach (produced[i])
        if (produced[i].segment == s)
          model_index.push_back(i);
      foreach (delivered[i])
        if (delivered_segment[i] == s)
          dut_index.push_back(i);
      last_header    = -1;
      dropped_here   = 0;

      for (int j = 0; j <= dut_index.size(); j++) begin
        logic [63:0] word;
        bit final_pass;
        int position;
        int from;
        final_pass = (j == dut_index.size());
        if (!final_pass) begin
          word = delivered[dut_index[j]].word;
          if (!word[63]) begin
            buffer.push_back(dut_index[j]);
            continue;
          end
        end

        // Place of the header in the model's stream
        from = last_header + 1 + buffer.size();
        if (final_pass) begin
          position = model_index.size();
        end else if (word[46:39] != 8'hFF) begin
          position = from + int'(word[46:39]);
          if (position >= model_index.size() || !produced[model_index[position]].result.header
              || header_mask(produced[model_index[position]].result.word) !== header_mask(word)) begin
            int found;
            found = -1;
            for (int p = last_header + 1; p < model_index.size(); p++)
              if (produced[model_index[p]].result.header
                  && header_mask(produced[model_index[p]].result.word) === header_mask(word)) begin
                found = p;
                break;
              end
            mismatches++;
            if (mismatches <= 8) begin
              fail($sformatf("delivered at cycle %0d: %s", delivered[dut_index[j]].cycle, describe(word)));
              if (position < model_index.size())
                $display("      model at that place (cycle %0d): %s", produced[model_index[position]].cycle,
                         describe(produced[model_index[position]].result.word));
              else
                $display("      model stream has ended");
              if (found >= 0)
                $display("      same header found %0d words later in the model stream", found - position);
            end else begin
              errors++;
            end
            if (found < 0) begin
              buffer.delete();
              continue;
            end
            position = found;
          end
        end else begin
          position = -1;
          for (int p = from + 255; p < model_index.size(); p++)
            if (produced[model_index[p]].result.header
                && header_mask(produced[model_index[p]].result.word) === header_mask(word)) begin
              position = p;
              break;
            end
          if (position < 0) begin
            mismatches++;
            fail($sformatf("delivered at cycle %0d with 255 dropped: %s not in the model stream",
                           delivered[dut_index[j]].cycle, describe(word)));
            buffer.delete();
            continue;
          end
        end

        // Sense words in between, in order, with the rest left out
        begin
          int p;
          p = last_header + 1;
          foreach (buffer[b]) begin
            logic [63:0] sense;
            sense = delivered[buffer[b]].word;
            while (p < position && (produced[model_index[p]].result.collided
                                    || produced[model_index[p]].result.word !== sense))
              p++;
            if (p >= position) begin
              mismatches++;
              if (mismatches <= 8) begin
                fail($sformatf("delivered at cycle %0d: %s is not in the model stream here",
                               delivered[buffer[b]].cycle, describe(sense)));
                for (int q = last_header + 1 + b; q < position && q < last_header + 4 + b; q++)
                  $display("      model (cycle %0d): %s", produced[model_index[q]].cycle,
                           describe(produced[model_index[q]].result.word));
              end else begin
                errors++;
              end
              break;
            end
            produced[model_index[p]].delivered = 1;
            p++;
          end
        end
        if (final_pass)
          break;

        produced[model_index[position]].delivered = 1;
        matched_headers.push_back('{cycle: produced[model_index[position]].cycle, word: word});
        last_header = position;
        buffer.delete();
      end

      // Words left out, and the rule that a header is kept before its word
      begin
        int last_delivered;
        last_delivered = -1;
        foreach (model_index[p])
          if (produced[model_index[p]].delivered)
            last_delivered = p;
        foreach (model_index[p]) begin
          produced_t item;
          item = produced[model_index[p]];
          if (p < last_delivered && !item.delivered) begin
            dropped_here++;
            dropped_before[item.cycle] = dropped_here;
          end
          if (item.result.header && !item.delivered && p + 1 < model_index.size() && p < last_delivered
              && produced[model_index[p + 1]].cycle == item.cycle && produced[model_index[p + 1]].delivered)
            fail($sformatf("header of cycle %0d dropped while the word beside it was kept", item.cycle));
        end
      end
      total_dropped += dropped_here;
    end
  endtask

  // DROPPED equals the words left out before the read, in the read's segment
  function automatic void check_dropped_reads();
    foreach (accesses[i]) begin
      access_t a;
      int expected;
      int read_segment;
      a = accesses[i];
      if (a.write || a.abandoned || word_address(a.addr) != ADDR_DROPPED || a.resp !== OKAY)
        continue;
      read_segment = 0;
      foreach (segment_end[e])
        if (segment_end[e] <= a.start)
          read_segment++;
      expected = 0;
      if (!records[a.start].core_reset)
        foreach (produced[p])
          if (produced[p].cycle < a.start - 40 && produced[p].segment == read_segment
              && dropped_before.exists(produced[p].cycle))
            expected = dropped_before[produced[p].cycle];
      if (a.data !== expected)
        fail($sformatf("DROPPED read 0x%08h at cycle %0d, expected %0d", a.data, a.start, expected));
    end
  endfunction

  // ----------------------------------------------------------------
  // End of a run
  // ----------------------------------------------------------------

  function automatic int sample_msps();
    real rate;
    rate = 0.0;
    for (int l = 0; l < LANES; l++) begin
      longint first;
      longint final_cycle;
      longint samples;
      first       = -1;
      final_cycle = -1;
      samples     = 0;
      foreach (matched_headers[i])
        if (matched_headers[i].word[62:60] == l) begin
          if (first < 0)
            first = matched_headers[i].cycle;
          else begin
            samples     += matched_headers[i].word[38:24];
            final_cycle  = matched_headers[i].cycle;
          end
        end
      if (final_cycle > first)
        rate += real'(samples) / real'(final_cycle - first);
    end
    return int'($floor(rate * 1000.0 / period_ns + 0.5));
  endfunction

  task automatic finish_run();
    ready_mode      = 0;
    ready_low_until = -1;
    wait_cycles(400);
    panel_on = 0;
    wait_cycles(8);
    replay();
    match_streams();
    check_dropped_reads();
    report_run();
    $display("%0d cycles, %0d words delivered, %0d model words, %0d left out", records.size(), delivered.size(),
             produced.size(), total_dropped);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Figures and intent checks of each run
  function automatic void report_run();
    case (test_name)
      "workload": begin
        $display("FIGURE sample_msps %0d", sample_msps());
        $display("FIGURE cycles %0d", records.size());
      end
      "virus": begin
        if (model.residual_count == 0)
          fail("virus has no residuals");
        else
          $display("FIGURE virus_mean_abs_residual %0d", model.residual_sum / model.residual_count);
      end
      "linesync": begin
        $display("slot 0 of every line read the new bank: %0d lines checked, templates of the two banks differ in %0d",
                 model.slot0_lines, model.slot0_differing);
        if (model.line_early == 0 || model.line_missing == 0)
          fail("line-sync errors did not reach the model");
      end
      "hop": report_hop();
      "windows": begin
        bit full;
        full = 0;
        foreach (matched_headers[i])
          if (matched_headers[i].word[54:49] == 32 && !matched_headers[i].word[48])
            full = 1;
        if (!full)
          fail("no valid 32-line window was delivered");
        $display("largest sense sum %0d of %0d", model.peak_sum, 64'h7FFF_FFFF);
      end
      default: ;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  task automatic run_workload();
    setup_t s;
    s             = default_setup();
    s.hop_en      = 1;
    s.sense_init  = 4;
    program_setup(s);
    touch_panel();
    tone_gain        = 160;
    tone_step        = step_of(13);
    ready_mode       = 1;
    ready_gap_permil = 15;
    ready_gap_max    = 2;
    panel_start(32, 6);
    wait_line(72);
  endtask

  // The virus is built so that the flop groups with the largest fanout toggle
  // in every cycle. The weighted switching activity of the reference document
  // "Correlation Analysis between Transition Information of Flip-Flop sets and
  // Power Consumption" (section 2) counts each toggle by one plus its fanout,
  // and its section 5 shows that the activity of a flop group follows the
  // power. Full-scale samples of alternating sign flip every bit of the sample
  // pipelines. The sign also flips from line to line, so the templates, which
  // follow each slot, never settle and the residual stays at about 4/3 of full
  // scale, which keeps the products, accumulators and mixers switching. With
  // one-line windows every lane reports and every mixer writes in every line,
  // and GATE_OPEN keeps every clock gate open.
  task automatic run_virus();
    setup_t s;
    s              = default_setup();
    s.gate_open    = 1;
    s.learn_shift  = 0;
    s.sense_lines  = 0;
    s.listen_lines = 0;
    program_setup(s);
    virus = 1;
    panel_start(0, 0);
    wait_line(4);
    residual_from_cycle = cycle;
    wait_line(44);
  endtask

  task automatic run_linesync();
    setup_t s;
    s              = default_setup();
    s.sense_lines  = 1;
    s.listen_lines = 1;
    s.learn_shift  = 1;
    program_setup(s);
    touch_panel();
    slot0_gain        = 250;
    tone_gain         = 120;
    tone_step         = step_of(9);
    valid_gap_percent = 2;
    ready_mode        = 1;
    ready_gap_permil  = 20;
    ready_gap_max     = 2;

    // Short line right after priming, then one error of each kind
    line_plan[1]   = 300;
    line_plan[9]   = 451;
    line_plan[15]  = 1024;
    line_plan[22]  = 522;
    line_plan[28]  = 1;
    line_plan[35]  = 450;
    frame_explicit = 1;
    frame_plan[6]  = 1;
    frame_plan[18] = 1;
    frame_plan[30] = 1;
    frame_plan[36] = 1;
    panel_start(0, 0);
    for (int n = 2; n <= 44; n++) begin
      wait_line(n);
      wait_position(200);
      if (n == 12)
        stray_frame_at = cycle + 40;
      peek(ADDR_LINE_EARLY);
      peek(ADDR_LINE_MISSING);
      if (n % 4 == 0)
        peek(ADDR_PRIMED);
    end
  endtask

  task automatic run_windows();
    setup_t s;
    access_t a;
    s              = default_setup();
    s.sense_lines  = 2;
    s.listen_lines = 2;
    s.learn_shift  = 4;
    program_setup(s);
    touch_panel();
    tone_gain      = 150;
    tone_step      = step_of(5);
    frame_explicit = 1;
    frame_plan[3]  = 1;
    frame_plan[13] = 1;
    frame_plan[23] = 1;
    frame_plan[60] = 1;
    panel_start(0, 0);

    // 32-line windows at full scale in phase from the frame of line 23
    wait_line(16);
    write_reg(ADDR_SENSE_LINES, 32'd31);
    write_reg(ADDR_LISTEN_LINES, 32'd31);
    write_reg(ADDR_LEARN_SHIFT, 32'd7);
    fork
      begin
        wait_line(23);
        display_gain = 0;
        tone_gain    = 0;
        random_span  = 0;
        touch_base   = 2047;
        touch_slope  = 0;
        touch_offset = 64;
      end

      // History after the short window that ended the frame of line 3
      begin
        write_reg(ADDR_SPEC_LANE, 32'd2);
        for (int e = 0; e < 240; e++)
          peek(ADDR_SPECTRUM + 12'(4 * e));
      end
    join
    wait_line(56);

    // Windows of 10 lines from the frame of line 60, whose counts need bit 3.
    // The reads below outlast that frame start, so the lengths are written
    // first.
    write_reg(ADDR_SENSE_LINES, 32'd9);
    write_reg(ADDR_LISTEN_LINES, 32'd9);

    // Every entry, because the 32-line window lands at its candidate's pointer
    write_reg(ADDR_SPEC_LANE, 32'd7);
    for (int e = 0; e < 240; e++)
      peek(ADDR_SPECTRUM + 12'(4 * e));
    axi_read(ADDR_SPECTRUM + 12'(4 * 250), a);

    // Broadband noise gives every candidate a power that the entries show
    random_span = 600;
    wait_line(60 + 3 * 10 + 1);
    write_reg(ADDR_SPEC_LANE, 32'd0);
    for (int e = 0; e < 240; e++)
      peek(ADDR_SPECTRUM + 12'(4 * e));
  endtask

  // The in-use entry P(I - I', Q - Q') needs the low bits of both windows. The
  // sense phase stops at a quarter turn (sine 511, cosine 0) from the frame
  // start of line 1, and a burst of n samples of value d in the second window
  // of candidate 0 puts Q - Q' = 511 n d on, 16 below or just above a multiple
  // of 2^16.
  task automatic run_difference();
    setup_t s;
    int turn_line;
    s              = default_setup();
    s.listen_lines = 0;
    s.learn_shift  = 7;
    program_setup(s);
    write_reg(ADDR_CAND_STEP, 32'd8192);
    burst_line     = 1 + CANDIDATES / MIXERS;
    burst_length   = '{128, 80, 64, 112, 464, 208, 80, 176};
    burst_value    = '{512, 1741, -1024, -1097, 971, -1851, -412, 419};
    frame_explicit = 1;
    frame_plan[1]  = 1;
    panel_start(0, 0);
    write_reg(ADDR_CAND_STEP, 32'd0);

    wait_line(burst_line + 1);
    wait_position(100);
    for (int l = 0; l < LANES; l++) begin
      write_reg(ADDR_SPEC_LANE, 32'(l));
      peek(ADDR_SPECTRUM);
    end

    // Full-scale residuals of opposite signs in two 32-line windows of
    // candidate 0 take Q - Q' beyond the 20 bits that the power keeps. A
    // learning shift of 0 between the windows turns the templates over.
    panel_on = 0;
    core_reset_pulse(8);
    s.listen_lines = 31;
    program_setup(s);
    write_reg(ADDR_CAND_STEP, 32'd8192);
    turn_line             = 32 + CANDIDATES / MIXERS;
    burst_line            = -1;
    level_gain            = -2048;
    level_flip[1]         = 1;
    level_flip[turn_line] = 1;
    frame_plan[33]        = 1;
    frame_plan[turn_line] = 1;
    panel_start(0, 0);
    write_reg(ADDR_CAND_STEP, 32'd0);
    wait_line(10);
    write_reg(ADDR_LISTEN_LINES, 32'd0);
    write_reg(ADDR_LEARN_SHIFT, 32'd0);
    wait_line(34);
    write_reg(ADDR_LISTEN_LINES, 32'd31);
    write_reg(ADDR_LEARN_SHIFT, 32'd7);

    wait_line(turn_line + 33);
    wait_position(100);
    for (int l = 0; l < LANES; l++) begin
      write_reg(ADDR_SPEC_LANE, 32'(l));
      peek(ADDR_SPECTRUM);
    end
  endtask

  task automatic run_bist();
    setup_t s;
    access_t a;
    s              = default_setup();
    s.sense_lines  = 1;
    s.listen_lines = 0;
    s.learn_shift  = 3;
    program_setup(s);
    touch_panel();
    ready_mode       = 1;
    ready_gap_permil = 20;
    ready_gap_max    = 2;
    panel_start(8, 3);

    // From the register in mid-traffic
    wait_line(6);
    wait_position(200);
    bist_by_register(a);
    wait_cycles(40);
    peek(ADDR_STATUS);
    peek(ADDR_SPECTRUM + 12'd20);
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
    peek(ADDR_BIST_FAIL);
    wait_bist_done();
    peek(ADDR_STATUS);
    peek(ADDR_BIST_FAIL);
    for (int e = 0; e < 8; e++)
      peek(ADDR_SPECTRUM + 12'(4 * e));

    // From the pin
    wait_line(panel_line + 6);
    wait_position(300);
    bist_by_pin();
    wait_cycles(100);
    peek(ADDR_STATUS);
    wait_bist_done();
    peek(ADDR_PRIMED);

    // Register write and pin together
    wait_line(panel_line + 5);
    wait_position(150);
    request_bist(cycle, cycle + 40, 0, "BIST_CTRL and bist_start");
    fork
      axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
      begin
        wait_cycles(3);
        bist_start = 1;
        wait_cycles(20);
        bist_start = 0;
      end
    join
    wait_bist_done();
    if (bist_runs != 3)
      fail($sformatf("%0d BIST runs, expected 3", bist_runs));
    wait_line(panel_line + 5);
    peek(ADDR_STATUS);
    peek(ADDR_PRIMED);
    for (int e = 0; e < 8; e++)
      peek(ADDR_SPECTRUM + 12'(4 * e));
  endtask

  task automatic run_egress();
    setup_t s;
    s              = default_setup();
    s.sense_lines  = 0;
    s.listen_lines = 1;
    program_setup(s);
    touch_panel();
    tone_gain = 100;
    tone_step = step_of(17);
    panel_start(16, 5);

    // Overflow far beyond 255 words
    wait_line(3);
    wait_position(20);
    ready_low_until = cycle + 3000;
    wait_line(panel_line + 8);

    // Stall shorter than a window's words
    wait_position(10);
    ready_low_until = cycle + 60;
    wait_line(panel_line + 2);
    wait_position(40);
    ready_low_until = cycle + 25;
    wait_line(panel_line + 2);

    // Random backpressure
    ready_mode    = 2;
    ready_percent = 40;
    wait_line(panel_line + 6);
    ready_mode = 0;

    // Two lanes reporting in one cycle after an early line start
    line_plan[panel_line + 2] = 21;
    wait_line(panel_line + 5);
    wait_position(300);
    peek(ADDR_DROPPED);
    wait_line(panel_line + 2);
    wait_position(300);
    peek(ADDR_DROPPED);
  endtask

  function automatic void report_hop();
    // Straddle flags of the windows that span each hop
    foreach (model.hop_log[h]) begin
      longint hop_cycle;
      int lanes;
      hop_cycle = model.hop_log[h].cycle;
      lanes     = 0;
      foreach (matched_headers[i]) begin
        longint c;
        int lane;
        c    = matched_headers[i].cycle;
        lane = int'(matched_headers[i].word[62:60]);
        if (c >= hop_cycle && c < hop_cycle + 128 && c == hop_cycle + 16 * lane) begin
          lanes++;
          if (matched_headers[i].word[47] != (lane != 0))
            fail($sformatf("straddle of lane %0d at the hop of cycle %0d", lane, hop_cycle));
        end
      end
      $display("hop at cycle %0d from candidate %0d to %0d, straddle checked on %0d lanes", hop_cycle,
               model.hop_log[h].from, model.hop_log[h].to, lanes);
      if (lanes != LANES)
        fail("the windows at a hop were not all delivered");
    end
    if (model.hop_log.size() != 2)
      fail($sformatf("%0d hops, expected 2", model.hop_log.size()));
    else if (model.hop_log[1].to != 12)
      fail($sformatf("second hop chose candidate %0d, expected 12", model.hop_log[1].to));
    if (model.hop_log.size() > 0 && model.hop_log[0].cycle < quiet_end)
      fail("the model hopped during steady excitation");
  endfunction

  // Every candidate needs a noise floor well above the rounding of the
  // power (39 bits dropped), so the AFE noise is made strong here.
  task automatic run_hop();
    setup_t s;
    logic [31:0] value;
    int scan_lines;
    int ready_lines;

    // Ten scans fill the history, and the in-use candidate needs one more
    scan_lines  = 2 * ((CANDIDATES + MIXERS - 1) / MIXERS);
    ready_lines = (HISTORY + 1) * scan_lines + 3;

    // Steady excitation without a noise tone, then a tone at the sense frequency
    s              = default_setup();
    s.hop_en       = 1;
    s.sense_lines  = 1;
    s.listen_lines = 1;
    s.hop_margin   = 3;
    s.sense_init   = 2;
    program_setup(s);
    display_gain = 250;
    random_span  = 550;
    panel_start(8, 3);

    // An unprimed bank learns the sample itself, so the excitation starts after
    // the locking line and is not frozen into the templates.
    wait_line(1);
    touch_base  = 200;
    touch_slope = 3;
    wait_line(ready_lines + 32);
    quiet_end = cycle;
    read_reg(ADDR_HOP_COUNT, value);
    if (exc_hop_pulses != 0)
      fail("hop during steady excitation");
    tone_gain = 150;
    tone_step = step_of(2) + 600;
    wait_line(panel_line + scan_lines + 28);
    read_reg(ADDR_HOP_COUNT, value);
    if (exc_hop_pulses != 1)
      fail($sformatf("%0d hops after the tone, expected 1", exc_hop_pulses));

    // Candidates at a multiple of the line rate are never chosen
    core_reset_pulse(8);
    tone_gain    = 0;
    s.sense_init = 3;
    s.cand_mask  = (1 << 3) | (1 << 6) | (1 << 9) | (1 << 12);
    program_setup(s);
    write_reg(ADDR_CAND_STEP + 12'(4 * 9), 32'(7 * 32768 + 511));
    write_reg(ADDR_CAND_STEP + 12'(4 * 12), 32'(9 * 32768 + 512));
    tone_gain  = 250;
    tone_step  = step_of(3) + 600;
    tone2_gain = 60;
    tone2_step = step_of(12) + 300;
    wait_line(panel_line + ready_lines + 21);
    peek(ADDR_HOP_COUNT);
    peek(ADDR_STATUS);
    if (exc_hop_pulses != 2)
      fail($sformatf("%0d hops in all, expected 2", exc_hop_pulses));
  endtask

  task automatic run_axi();
    setup_t s;
    access_t a;
    access_t b;
    s              = default_setup();
    s.sense_lines  = 1;
    s.listen_lines = 0;
    program_setup(s);
    touch_panel();
    panel_start(6, 3);

    // Address decoding and byte strobes
    peek(12'h001);
    peek(12'h003);
    axi_write(ADDR_CAND_MASK, 32'h0012_3456, 4'b0010, a);
    peek(ADDR_CAND_MASK);
    axi_write(ADDR_CAND_STEP + 12'd8, 32'hAB_CDEF, 4'b0101, a);
    peek(ADDR_CAND_STEP + 12'd8);
    write_reg(ADDR_CAND_STEP + 12'd8, 32'(13107 * 6));
    write_reg(ADDR_CAND_MASK, 32'hFF_FFFF);
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_PRIMED, 32'hFFFF_FFFF);
    write_reg(ADDR_DROPPED, 32'hFFFF_FFFF);
    write_reg(ADDR_SPECTRUM + 12'd20, 32'hFFFF_FFFF);
    peek(ADDR_ID);
    begin
      logic [11:0] unmapped [6];
      unmapped = '{12'h044, 12'h0FC, 12'h160, 12'h3FC, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        peek(unmapped[i]);
        write_reg(unmapped[i], 32'h1);
      end
    end
    wait_line(4);
    for (int e = 236; e < 256; e += 3)
      peek(ADDR_SPECTRUM + 12'(4 * e));

    // Address and data apart
    axi_write(ADDR_HOP_MARGIN, 32'd3, 4'hF, a, 3);
    peek(ADDR_HOP_MARGIN);

    // Second write behind a response held by cfg_bready
    write_behind_response(ADDR_HOP_MARGIN, 32'd5, 32'd6, 4);
    peek(ADDR_HOP_MARGIN);

    // Read data held by cfg_rready
    read_held(ADDR_HOP_MARGIN, 4);
    read_held(ADDR_SPECTRUM + 12'd8, 3);

    // Read and write of one register together
    fork
      axi_write(ADDR_SPEC_LANE, 32'd3, 4'hF, a);
      begin
        cfg_align();
        axi_read(ADDR_SPEC_LANE, b);
      end
    join
    fork
      axi_write(ADDR_SPEC_LANE, 32'd1, 4'hF, a);
      axi_read(ADDR_SPEC_LANE, b, 1);
    join

    // Spectrum reads during the listen writes and the ranking pass
    for (int n = 0; n < 4; n++) begin
      wait_line(panel_line + 1);
      write_reg(ADDR_SPEC_LANE, 32'(n * 2 + 1));
      wait_position(0);
      for (int e = 0; e < 40; e++)
        peek(ADDR_SPECTRUM + 12'(4 * ((e * 7 + n) % 240)));
    end

    // Register writes at a frame start, on both sides of the shadow load
    for (int n = 0; n < 4; n++) begin
      longint frame_at;
      longint target;
      int parity;
      wait_line(panel_line + 1);
      while (!frame_pulse_ahead())
        wait_line(panel_line + 1);
      frame_at = next_pulse_cycle();
      parity   = int'(frame_at % 2);
      // The write takes effect two cycles after its handshake edge
      if (n % 2 == 0)
        target = frame_at + 1 - (parity == 1 ? 0 : 1);
      else
        target = frame_at + 2 + (parity == 1 ? 1 : 0);
      wait_until(target - 4);
      write_reg(ADDR_SENSE_LINES, 32'((n % 2 == 0) ? 2 : 1));
      if (n == 1)
        line_plan[panel_line + 2] = 511;
    end

    // Spectrum reads at every clk_cfg edge of the first 128 cycles of a line,
    // where the history write of the closed listen window falls, in two stores
    // and at both phases of the line start to clk_cfg. The entries read are of
    // history index 0, and AFE noise gives the new entries a power.
    random_span = 1800;
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 16; n++) begin
        wait_position(300);
        write_reg(ADDR_SPEC_LANE, 32'((n % 2 == 0) ? 1 : 2));
        wait_line(panel_line + 1);
        wait_position(2 + 2 * (n / 2));
        for (int j = 0; j < 8; j++)
          peek(ADDR_SPECTRUM + 12'(4 * ((9 * n + 5 * j) % CANDIDATES)));
      end
      line_plan[panel_line + 2] = 511;
    end
    random_span = 4;

    // Core resources during a core reset
    wait_line(panel_line + 1);
    wait_position(200);
    fork
      core_reset_pulse(60);
      begin
        wait_cycles(12);
        peek(ADDR_SPECTRUM + 12'd16);
        axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
        peek(ADDR_BIST_CTRL);
        peek(ADDR_STATUS);
        peek(ADDR_PRIMED);
        peek(ADDR_SENSE_LINES);
        axi_write(ADDR_SPECTRUM + 12'd16, 32'h1, 4'hF, a);
      end
    join
    wait_line(panel_line + 4);
    read_core_values();
  endtask

  function automatic bit frame_pulse_ahead();
    return !frame_explicit && frame_lines != 0 && lines_in_frame >= frame_lines;
  endfunction

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Spectrum read or BIST_CTRL write with a reset asserted at a given
  // cycle relative to the handshake of its address.
  task automatic crossing_case(bit write, bit core, bit cfg, int offset);
    access_t a;
    longint handshake;
    cfg_align();
    handshake = cycle + 3;
    if (write)
      request_bist(handshake - 2, handshake + 30, 0, "BIST_CTRL beside a reset");
    fork
      if (write)
        axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
      else
        axi_read(ADDR_SPECTRUM + 12'd20, a);
      begin
        wait_until(handshake + offset - 1);
        fork
          if (core)
            core_reset_pulse(8);
          if (cfg)
            cfg_reset_pulse(8);
        join
      end
    join
    wait_cycles(24);
    if (cfg) begin
      read_setup();
      program_setup(crossing_setup);
    end
    if (write && !core) begin
      logic [31:0] status;
      read_reg(ADDR_STATUS, status);
      if (status[8])
        wait_bist_done();
      else if (!a.abandoned && a.resp === OKAY)
        fail("BIST_CTRL write was answered but BIST is not running");
    end
    forget_bist_requests();
  endtask

  setup_t crossing_setup;
  int     read_span;
  int     write_span;

  // The domain leaves reset at the second edge after the pin rises, and the
  // first handshake is due at the first clk_cfg edge after that.
  task automatic first_access_after_cfg_reset();
    access_t a;
    access_t b;
    longint due;
    next_cycle();
    while (cfg_release_at < 0)
      next_cycle();
    due = (cfg_release_at % 2 == 0) ? cfg_release_at + 4 : cfg_release_at + 5;
    wait_until(due - 2);
    cfg_release_at = -1;
    fork
      axi_write(ADDR_CTRL, 32'h0, 4'hF, a);
      axi_read(ADDR_ID, b);
    join
    if (a.start != due || b.start != due)
      fail($sformatf("first AXI4-Lite handshakes after clk_cfg reset at cycles %0d and %0d, expected %0d",
                     a.start, b.start, due));
  endtask

  task automatic first_access_after_core_reset();
    access_t a;
    longint due;
    next_cycle();
    while (core_release_at < 0)
      next_cycle();
    due = (core_release_at % 2 == 0) ? core_release_at + 2 : core_release_at + 3;
    wait_until(due - 2);
    core_release_at = -1;
    axi_read(ADDR_SPECTRUM + 12'd20, a);
    if (a.start != due)
      fail($sformatf("spectrum read after core reset handshaken at cycle %0d, expected %0d", a.start, due));
    if (a.resp !== OKAY)
      fail($sformatf("spectrum read in the first cycle after core reset gave response %0d", a.resp));
  endtask

  task automatic run_resets();
    setup_t s;
    access_t a;
    longint pulse;
    logic [31:0] value;
    s              = default_setup();
    s.sense_lines  = 1;
    s.listen_lines = 0;
    s.learn_shift  = 3;
    s.cand_mask    = 24'h7F_FFFF;
    crossing_setup = s;
    program_setup(s);
    touch_panel();
    tone_gain        = 140;
    tone_step        = step_of(7);
    ready_mode       = 1;
    ready_gap_permil = 20;
    ready_gap_max    = 2;
    line_plan[3]     = 400;
    panel_start(8, 4);

    // Core reset alone while words leave, at its minimum length
    wait_line(6);
    peek(ADDR_LINE_EARLY);
    wait_position(40);
    fork
      core_reset_pulse(8);
      first_access_after_core_reset();
    join
    read_setup();
    read_core_values();
    wait_line(panel_line + 3);

    // Line sync in the first cycle after core reset
    while (frame_pulse_ahead())
      wait_line(panel_line + 1);
    wait_position(300);
    pulse = next_pulse_cycle();
    wait_until(pulse - 10);
    core_reset_pulse(8);
    wait_line(panel_line + 3);

    // clk_cfg reset alone with a read in flight, at its minimum length
    wait_position(60);
    fork
      peek(ADDR_CAND_MASK);
      begin
        wait_cycles(1);
        cfg_reset_pulse(8);
      end
      first_access_after_cfg_reset();
    join
    check_reset_values();
    program_setup(s);
    wait_line(panel_line + 2);

    // No shadow copy while clk_cfg is in reset
    while (!frame_pulse_ahead())
      wait_line(panel_line + 1);
    wait_until(next_pulse_cycle() - 30);
    cfg_reset_pulse(60);
    wait_cycles(4);
    check_reset_values();
    wait_line(panel_line + 9);
    program_setup(s);

    // Both together, asserted and released in several orders
    for (int n = 0; n < 3; n++) begin
      wait_line(panel_line + 2);
      wait_position(100 + 40 * n);
      fork
        begin
          if (n == 2)
            wait_cycles(3);
          core_reset_pulse(n == 1 ? 12 : 8);
        end
        begin
          if (n == 1)
            wait_cycles(3);
          cfg_reset_pulse(8);
        end
        first_access_after_cfg_reset();
      join
      check_reset_values();
      program_setup(s);
    end

    // Long core reset with accesses during it
    wait_line(panel_line + 2);
    wait_position(150);
    fork
      core_reset_pulse(80);
      begin
        wait_cycles(10);
        peek(ADDR_STATUS);
        peek(ADDR_PRIMED);
        peek(ADDR_LINE_EARLY);
        peek(ADDR_SPECTRUM + 12'd8);
        axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
        peek(ADDR_SENSE_LINES);
      end
    join

    // Core reset abandons a BIST
    wait_line(panel_line + 3);
    wait_position(150);
    bist_by_register(a);
    wait_cycles(100);
    peek(ADDR_STATUS);
    core_reset_pulse(8);
    wait_cycles(20);
    read_reg(ADDR_STATUS, value);
    if (value[8] || value[9])
      fail("BIST state kept through core reset");
    wait_line(panel_line + 3);

    // Each reset at each cycle of a transfer between the clocks
    wait_position(150);
    axi_read(ADDR_SPECTRUM + 12'd20, a);
    read_span = int'(a.finish - a.start);
    wait_position(150);
    request_bist(cycle, cycle + 40, 1, "BIST_CTRL");
    axi_write(ADDR_BIST_CTRL, 32'h1, 4'hF, a);
    write_span = int'(a.finish - a.start);
    wait_bist_done();
    note($sformatf("spectrum read takes %0d cycles, BIST_CTRL write %0d", read_span, write_span));
    for (int offset = -2; offset <= read_span + 2; offset++) begin
      wait_position(150);
      crossing_case(0, 1, 0, offset);
      wait_position(330);
      crossing_case(0, 0, 1, offset);
      if (offset % 3 == 0) begin
        wait_position(150);
        crossing_case(0, 1, 1, offset);
      end
    end
    for (int offset = -2; offset <= write_span + 2; offset++) begin
      wait_position(150);
      crossing_case(1, 1, 0, offset);
      wait_position(330);
      crossing_case(1, 0, 1, offset);
    end
    wait_line(panel_line + 3);
    read_core_values();
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------

  initial begin
    copy = reset_copy();
    case (test_name)
      "workload": cycle_limit = 80000;
      "virus":    cycle_limit = 60000;
      "resets":   cycle_limit = 150000;
      "hop":      cycle_limit = 200000 * 4 / MIXERS;
      "windows":  cycle_limit = 70000;
      default:    cycle_limit = 100000;
    endcase

    // Both resets from the start
    wait_cycles(16);
    rst_cfg_n  = 1;
    rst_core_n = 1;
    wait_cycles(8);
    check_reset_values();

    case (test_name)
      "workload":   run_workload();
      "virus":      run_virus();
      "resets":     run_resets();
      "linesync":   run_linesync();
      "hop":        run_hop();
      "windows":    run_windows();
      "bist":       run_bist();
      "egress":     run_egress();
      "axi":        run_axi();
      "difference": run_difference();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
