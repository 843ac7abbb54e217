// ----------------------------------------------------------------
// tfe_regs.sv   AXI4-Lite register file and core shadows
// ----------------------------------------------------------------

module tfe_regs
  import tfe_pkg::*;
(
  // clocks and resets
  input  logic                           clk_cfg,
  input  logic                           cfg_rst_n,
  input  logic                           clk_core,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // AXI4-Lite slave
  input  logic                           cfg_awvalid,
  output logic                           cfg_awready,
  input  logic [11:0]                    cfg_awaddr,
  input  logic                           cfg_wvalid,
  output logic                           cfg_wready,
  input  logic [31:0]                    cfg_wdata,
  input  logic [3:0]                     cfg_wstrb,
  output logic                           cfg_bvalid,
  input  logic                           cfg_bready,
  output logic [1:0]                     cfg_bresp,
  input  logic                           cfg_arvalid,
  output logic                           cfg_arready,
  input  logic [11:0]                    cfg_araddr,
  output logic                           cfg_rvalid,
  input  logic                           cfg_rready,
  output logic [31:0]                    cfg_rdata,
  output logic [1:0]                     cfg_rresp,

  // line tracker
  input  logic                           trk_first_s2,
  input  logic                           trk_frame_start_s2,

  // core status
  input  logic                           locked,
  input  logic [1:0]                     primed,
  input  logic [15:0]                    line_early,
  input  logic [15:0]                    line_missing,
  input  logic [31:0]                    dropped_total,
  input  logic [15:0]                    hop_count,
  input  logic [4:0]                     inuse,
  input  logic                           bist_busy,
  input  logic                           bist_done,
  input  logic                           bist_fail,
  input  logic [MACROS-1:0]              macro_fail,

  // core shadows
  output logic                           hop_en,
  output logic [4:0]                     sense_lines,
  output logic [4:0]                     listen_lines,
  output logic [2:0]                     learn_shift,
  output logic [2:0]                     hop_margin,
  output logic [CANDIDATES-1:0]          cand_mask,
  output logic                           gate_open,

  // registers that the core reads directly
  output logic [4:0]                     sense_init,
  output logic [CANDIDATES-1:0][23:0]    cand_step,

  // BIST start
  output logic                           bist_request,

  // spectrum window
  output logic                           spec_rd_start,
  output logic                           spec_rd,
  output logic [7:0]                     spec_addr,
  output logic [1:0]                     spec_pair,
  output logic                           spec_half,
  input  logic [PAIRS-1:0]               spec_done,
  input  logic [PAIRS-1:0]               spec_err,
  input  logic [PAIRS-1:0][31:0]         spec_data
);

  typedef enum logic [1:0] {
    W_IDLE,
    W_CORE,
    W_RESP
  } write_state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_DECODE,
    R_CORE,
    R_RESP
  } read_state_t;

  // ================================================================
  // Domain crossing flags
  // ================================================================

  logic core_in_reset_q;
  logic cfg_in_reset_q;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      core_in_reset_q <= 1'b0;
    end else begin
      core_in_reset_q <= !core_rst_n;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_in_reset_q <= 1'b0;
    end else begin
      cfg_in_reset_q <= !cfg_rst_n;
    end
  end

  // ================================================================
  // Write channels
  // ================================================================

  logic         aw_busy_q;
  logic         w_busy_q;
  logic [9:0]   aw_word_q;
  logic [23:0]  w_data_q;
  logic [2:0]   w_strb_q;
  write_state_t write_state_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         bist_req_q;
  logic         bist_ack_q;

  logic         aw_hs;
  logic         w_hs;
  logic         b_hs;
  logic         aw_busy_d;
  logic         w_busy_d;
  write_state_t write_state_d;
  logic         write_go;
  logic         reg_write;

  // Readys are low while the domain is in reset and high in its first
  // cycle out of it, so the busy flops are gated by the reset itself.
  assign cfg_awready = !aw_busy_q & cfg_rst_n;
  assign cfg_wready  = !w_busy_q & cfg_rst_n;
  assign cfg_bvalid  = bvalid_q;
  assign cfg_bresp   = bresp_q;

  assign aw_hs = cfg_awvalid & cfg_awready;
  assign w_hs  = cfg_wvalid & cfg_wready;
  assign b_hs  = bvalid_q & cfg_bready;

  // Write address decode
  logic       wr_cfg_reg;
  logic       wr_read_only;
  logic       wr_core;
  logic       wr_bist_start;

  always_comb begin
    wr_cfg_reg   = 1'b0;
    wr_read_only = 1'b0;
    wr_core      = 1'b0;
    case (aw_word_q)
      REG_CTRL, REG_SENSE_LINES, REG_LISTEN_LINES, REG_LEARN_SHIFT,
      REG_HOP_MARGIN, REG_SENSE_INIT, REG_CAND_MASK, REG_SPEC_LANE: begin
        wr_cfg_reg = 1'b1;
      end
      REG_ID, REG_STATUS, REG_PRIMED, REG_LINE_EARLY, REG_LINE_MISSING,
      REG_DROPPED, REG_HOP_COUNT, REG_BIST_FAIL: begin
        wr_read_only = 1'b1;
      end
      REG_BIST_CTRL: begin
        wr_core = 1'b1;
      end
      default: begin
        if ((aw_word_q >= REG_CAND_STEP) && (aw_word_q < REG_CAND_STEP + 10'(CANDIDATES))) begin
          wr_cfg_reg = 1'b1;
        end
        if (aw_word_q[9:8] == REG_SPECTRUM[9:8]) begin
          wr_core = 1'b1;
        end
      end
    endcase
  end

  assign wr_bist_start = (aw_word_q == REG_BIST_CTRL) & w_strb_q[0] & w_data_q[0];
  assign write_go      = (write_state_q == W_IDLE) & aw_busy_q & w_busy_q;
  assign reg_write     = write_go & wr_cfg_reg;

  // Write sequence
  logic       bvalid_d;
  logic [1:0] bresp_d;
  logic       bist_req_d;

  always_comb begin
    aw_busy_d     = aw_busy_q;
    w_busy_d      = w_busy_q;
    write_state_d = write_state_q;
    bvalid_d      = bvalid_q;
    bresp_d       = bresp_q;
    bist_req_d    = bist_req_q;

    if (aw_hs) begin
      aw_busy_d = 1'b1;
    end
    if (w_hs) begin
      w_busy_d = 1'b1;
    end

    case (write_state_q)
      W_IDLE: begin
        if (write_go) begin
          if (wr_bist_start && !core_in_reset_q) begin
            if (!bist_ack_q) begin
              bist_req_d    = 1'b1;
              write_state_d = W_CORE;
            end
          end else begin
            bvalid_d      = 1'b1;
            write_state_d = W_RESP;
            if (wr_core) begin
              bresp_d = core_in_reset_q ? RESP_SLVERR : RESP_OKAY;
            end else if (wr_cfg_reg || wr_read_only) begin
              bresp_d = RESP_OKAY;
            end else begin
              bresp_d = RESP_DECERR;
            end
          end
        end
      end
      W_CORE: begin
        if (core_in_reset_q || bist_ack_q) begin
          bist_req_d    = 1'b0;
          bvalid_d      = 1'b1;
          bresp_d       = core_in_reset_q ? RESP_SLVERR : RESP_OKAY;
          write_state_d = W_RESP;
        end
      end
      default: begin
        if (b_hs) begin
          bvalid_d      = 1'b0;
          aw_busy_d     = 1'b0;
          w_busy_d      = 1'b0;
          write_state_d = W_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      aw_busy_q     <= 1'b0;
      w_busy_q      <= 1'b0;
      aw_word_q     <= '0;
      w_data_q      <= '0;
      w_strb_q      <= '0;
      write_state_q <= W_IDLE;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      bist_req_q    <= 1'b0;
    end else begin
      aw_busy_q     <= aw_busy_d;
      w_busy_q      <= w_busy_d;
      write_state_q <= write_state_d;
      bvalid_q      <= bvalid_d;
      bresp_q       <= bresp_d;
      bist_req_q    <= bist_req_d;
      if (aw_hs) begin
        aw_word_q <= cfg_awaddr[11:2];
      end
      if (w_hs) begin
        w_data_q <= cfg_wdata[23:0];
        w_strb_q <= cfg_wstrb[2:0];
      end
    end
  end

  // ================================================================
  // Register file
  // ================================================================

  logic [1:0]                  ctrl_q;
  logic [4:0]                  sense_lines_q;
  logic [4:0]                  listen_lines_q;
  logic [2:0]                  learn_shift_q;
  logic [2:0]                  hop_margin_q;
  logic [4:0]                  sense_init_q;
  logic [CANDIDATES-1:0]       cand_mask_q;
  logic [2:0]                  spec_lane_q;
  logic [CANDIDATES-1:0][23:0] cand_step_q;

  logic [23:0]                 write_mask;
  logic [23:0]                 write_value;
  logic                        regfile_clock_q;
  logic                        regfile_clk;

  // The file is clocked only in the cycle of a write. The gate is open
  // in reset, so that the file takes its reset values even when the reset
  // is low from power-up and gives no edge.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      regfile_clock_q <= 1'b1;
    end else begin
      regfile_clock_q <= (aw_busy_d & w_busy_d & (write_state_d == W_IDLE)) | ctrl_q[1];
    end
  end

  tfe_clock_gate u_regfile_gate (
    .clk         (clk_cfg),
    .enable      (regfile_clock_q),
    .test_enable (scan_en),
    .gated_clk   (regfile_clk)
  );

  // Byte strobes
  assign write_mask  = {{8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign write_value = w_data_q & write_mask;

  always_ff @(posedge regfile_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ctrl_q         <= 2'd0;
      sense_lines_q  <= 5'd3;
      listen_lines_q <= 5'd3;
      learn_shift_q  <= 3'd5;
      hop_margin_q   <= 3'd2;
      sense_init_q   <= 5'd0;
      cand_mask_q    <= '1;
      spec_lane_q    <= 3'd0;
      for (int k = 0; k < CANDIDATES; k++) begin
        cand_step_q[k] <= 24'(STEP_UNIT * (k + 4));
      end
    end else if (reg_write) begin
      case (aw_word_q)
        REG_CTRL:         ctrl_q         <= (ctrl_q & ~write_mask[1:0]) | write_value[1:0];
        REG_SENSE_LINES:  sense_lines_q  <= (sense_lines_q & ~write_mask[4:0]) | write_value[4:0];
        REG_LISTEN_LINES: listen_lines_q <= (listen_lines_q & ~write_mask[4:0]) | write_value[4:0];
        REG_LEARN_SHIFT:  learn_shift_q  <= (learn_shift_q & ~write_mask[2:0]) | write_value[2:0];
        REG_HOP_MARGIN:   hop_margin_q   <= (hop_margin_q & ~write_mask[2:0]) | write_value[2:0];
        REG_SENSE_INIT:   sense_init_q   <= (sense_init_q & ~write_mask[4:0]) | write_value[4:0];
        REG_CAND_MASK:    cand_mask_q    <= (cand_mask_q & ~write_mask[23:0]) | write_value[23:0];
        REG_SPEC_LANE:    spec_lane_q    <= (spec_lane_q & ~write_mask[2:0]) | write_value[2:0];
        default: begin
          for (int k = 0; k < CANDIDATES; k++) begin
            if (aw_word_q == REG_CAND_STEP + 10'(k)) begin
              cand_step_q[k] <= (cand_step_q[k] & ~write_mask[23:0]) | write_value[23:0];
            end
          end
        end
      endcase
    end
  end

  assign sense_init = sense_init_q;
  assign cand_step  = cand_step_q;

  // ================================================================
  // Copies of the core status
  // ================================================================

  logic [4:0]        copy_inuse_q;
  logic              copy_busy_q;
  logic              copy_done_q;
  logic              copy_fail_q;
  logic              copy_locked_q;
  logic [1:0]        copy_primed_q;
  logic [15:0]       copy_early_q;
  logic [15:0]       copy_missing_q;
  logic [31:0]       copy_dropped_q;
  logic [15:0]       copy_hops_q;
  logic [MACROS-1:0] copy_macro_fail_q;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      copy_inuse_q      <= '0;
      copy_busy_q       <= 1'b0;
      copy_done_q       <= 1'b0;
      copy_fail_q       <= 1'b0;
      copy_locked_q     <= 1'b0;
      copy_primed_q     <= '0;
      copy_early_q      <= '0;
      copy_missing_q    <= '0;
      copy_dropped_q    <= '0;
      copy_hops_q       <= '0;
      copy_macro_fail_q <= '0;
    end else begin
      copy_inuse_q      <= inuse;
      copy_busy_q       <= bist_busy;
      copy_done_q       <= bist_done;
      copy_fail_q       <= bist_fail;
      copy_locked_q     <= locked;
      copy_primed_q     <= primed;
      copy_early_q      <= line_early;
      copy_missing_q    <= line_missing;
      copy_dropped_q    <= dropped_total;
      copy_hops_q       <= hop_count;
      copy_macro_fail_q <= macro_fail;
    end
  end

  // ================================================================
  // Read channels
  // ================================================================

  logic        ar_busy_q;
  logic [9:0]  ar_word_q;
  read_state_t read_state_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        spec_req_q;
  logic [2:0]  window_lane_q;
  logic        spec_ack_q;
  logic        spec_err_q;
  logic [31:0] spec_data_q;

  logic        ar_hs;
  logic        r_hs;

  assign cfg_arready = !ar_busy_q & cfg_rst_n;
  assign cfg_rvalid  = rvalid_q;
  assign cfg_rresp   = rresp_q;
  assign cfg_rdata   = rdata_q;

  assign ar_hs = cfg_arvalid & cfg_arready;
  assign r_hs  = rvalid_q & cfg_rready;

  // Read address decode and data of the clk_cfg registers
  logic        rd_mapped;
  logic        rd_core;
  logic        rd_window;
  logic [31:0] rd_value;

  always_comb begin
    rd_mapped = 1'b1;
    rd_core   = 1'b0;
    rd_value  = '0;
    case (ar_word_q)
      REG_ID:           rd_value = BLOCK_ID;
      REG_CTRL:         rd_value[1:0] = ctrl_q;
      REG_SENSE_LINES:  rd_value[4:0] = sense_lines_q;
      REG_LISTEN_LINES: rd_value[4:0] = listen_lines_q;
      REG_LEARN_SHIFT:  rd_value[2:0] = learn_shift_q;
      REG_HOP_MARGIN:   rd_value[2:0] = hop_margin_q;
      REG_SENSE_INIT:   rd_value[4:0] = sense_init_q;
      REG_CAND_MASK:    rd_value[23:0] = cand_mask_q;
      REG_STATUS: begin
        rd_value[4:0] = copy_inuse_q;
        rd_value[8]   = copy_busy_q;
        rd_value[9]   = copy_done_q;
        rd_value[10]  = copy_fail_q;
        rd_value[16]  = core_in_reset_q;
        rd_value[17]  = copy_locked_q;
      end
      REG_PRIMED:       rd_value[15:0] = {LANES{copy_primed_q}};
      REG_LINE_EARLY:   rd_value[15:0] = copy_early_q;
      REG_LINE_MISSING: rd_value[15:0] = copy_missing_q;
      REG_DROPPED:      rd_value = copy_dropped_q;
      REG_HOP_COUNT:    rd_value[15:0] = copy_hops_q;
      REG_BIST_FAIL:    rd_value[MACROS-1:0] = copy_macro_fail_q;
      REG_SPEC_LANE:    rd_value[2:0] = spec_lane_q;
      REG_BIST_CTRL:    rd_core = 1'b1;
      default: begin
        rd_mapped = 1'b0;
        for (int k = 0; k < CANDIDATES; k++) begin
          if (ar_word_q == REG_CAND_STEP + 10'(k)) begin
            rd_mapped      = 1'b1;
            rd_value[23:0] = cand_step_q[k];
          end
        end
        if (ar_word_q[9:8] == REG_SPECTRUM[9:8]) begin
          rd_mapped = 1'b1;
          rd_core   = 1'b1;
        end
      end
    endcase
  end

  // Entries 240 to 255 read as zero without asking the core.
  assign rd_window = (ar_word_q[9:8] == REG_SPECTRUM[9:8]) & (ar_word_q[7:0] < 8'(ENTRIES));

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ar_busy_q     <= 1'b0;
      ar_word_q     <= '0;
      read_state_q  <= R_IDLE;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
      rdata_q       <= '0;
      spec_req_q    <= 1'b0;
      window_lane_q <= '0;
    end else begin
      case (read_state_q)
        R_IDLE: begin
          if (ar_hs) begin
            ar_busy_q    <= 1'b1;
            ar_word_q    <= cfg_araddr[11:2];
            read_state_q <= R_DECODE;
          end
        end
        R_DECODE: begin
          if (rd_window && !core_in_reset_q) begin
            if (!spec_ack_q) begin
              spec_req_q    <= 1'b1;
              window_lane_q <= spec_lane_q;
              read_state_q  <= R_CORE;
            end
          end else begin
            rvalid_q     <= 1'b1;
            read_state_q <= R_RESP;
            if (rd_core) begin
              rresp_q <= core_in_reset_q ? RESP_SLVERR : RESP_OKAY;
              rdata_q <= '0;
            end else if (rd_mapped) begin
              rresp_q <= RESP_OKAY;
              rdata_q <= rd_value;
            end else begin
              rresp_q <= RESP_DECERR;
              rdata_q <= '0;
            end
          end
        end
        R_CORE: begin
          if (core_in_reset_q || spec_ack_q) begin
            spec_req_q   <= 1'b0;
            rvalid_q     <= 1'b1;
            read_state_q <= R_RESP;
            if (core_in_reset_q || spec_err_q) begin
              rresp_q <= RESP_SLVERR;
              rdata_q <= '0;
            end else begin
              rresp_q <= RESP_OKAY;
              rdata_q <= spec_data_q;
            end
          end
        end
        default: begin
          if (r_hs) begin
            rvalid_q     <= 1'b0;
            ar_busy_q    <= 1'b0;
            read_state_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  // ================================================================
  // Core side of the requests
  // ================================================================

  // Requests are level signals held by clk_cfg until the core answers.
  // The core ignores them while it sees the clk_cfg domain in reset.
  logic spec_wait_q;
  logic spec_rd_q;
  logic spec_new;

  assign bist_request  = bist_req_q & !bist_ack_q & !cfg_in_reset_q;
  assign spec_new      = spec_req_q & !spec_ack_q & !spec_wait_q & !cfg_in_reset_q;
  assign spec_rd_start = spec_new & !bist_busy;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_ack_q  <= 1'b0;
      spec_ack_q  <= 1'b0;
      spec_err_q  <= 1'b0;
      spec_wait_q <= 1'b0;
      spec_rd_q   <= 1'b0;
      spec_data_q <= '0;
    end else begin
      bist_ack_q <= bist_req_q & !cfg_in_reset_q;
      spec_rd_q  <= spec_rd_start;

      if (spec_new && bist_busy) begin
        spec_ack_q <= 1'b1;
        spec_err_q <= 1'b1;
      end else if (spec_wait_q && (spec_done != '0)) begin
        spec_ack_q  <= spec_req_q;
        spec_err_q  <= spec_err[window_lane_q[2:1]];
        spec_data_q <= spec_data[window_lane_q[2:1]];
        spec_wait_q <= 1'b0;
      end else if (!spec_req_q) begin
        spec_ack_q <= 1'b0;
      end

      if (spec_rd_start) begin
        spec_wait_q <= 1'b1;
      end
    end
  end

  assign spec_rd   = spec_rd_q;
  assign spec_addr = ar_word_q[7:0];
  assign spec_pair = window_lane_q[2:1];
  assign spec_half = window_lane_q[0];

  // ================================================================
  // Core shadows
  // ================================================================

  logic                  hop_en_q;
  logic [4:0]            shadow_sense_lines_q;
  logic [4:0]            shadow_listen_lines_q;
  logic [2:0]            shadow_learn_shift_q;
  logic [2:0]            shadow_hop_margin_q;
  logic [CANDIDATES-1:0] shadow_cand_mask_q;
  logic                  gate_open_q;
  logic                  shadow_load;

  // Loaded at the edge after the locking or frame line start sits in S2
  assign shadow_load = (trk_first_s2 | trk_frame_start_s2) & !cfg_in_reset_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hop_en_q              <= 1'b0;
      shadow_sense_lines_q  <= 5'd3;
      shadow_listen_lines_q <= 5'd3;
      shadow_learn_shift_q  <= 3'd5;
      shadow_hop_margin_q   <= 3'd2;
      shadow_cand_mask_q    <= '1;
      gate_open_q           <= 1'b0;
    end else begin
      gate_open_q <= ctrl_q[1];
      if (shadow_load) begin
        hop_en_q              <= ctrl_q[0];
        shadow_sense_lines_q  <= sense_lines_q;
        shadow_listen_lines_q <= listen_lines_q;
        shadow_learn_shift_q  <= learn_shift_q;
        shadow_hop_margin_q   <= hop_margin_q;
        shadow_cand_mask_q    <= cand_mask_q;
      end
    end
  end

  assign hop_en       = hop_en_q;
  assign sense_lines  = shadow_sense_lines_q;
  assign listen_lines = shadow_listen_lines_q;
  assign learn_shift  = shadow_learn_shift_q;
  assign hop_margin   = shadow_hop_margin_q;
  assign cand_mask    = shadow_cand_mask_q;
  assign gate_open    = gate_open_q;

endmodule
