// ----------------------------------------------------------------
// tfe_top.sv   Deyang-TFE touch front end, top level
// ----------------------------------------------------------------

module tfe_top #(
  parameter int LISTEN_MIXERS = 1
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // line sync
  input  logic        tcon_line,
  input  logic        tcon_frame,

  // sample ingress
  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  // result egress
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // excitation follow-up
  output logic [7:0]  exc_phase,
  output logic        exc_hop,

  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // memory BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import tfe_pkg::*;

  localparam int M = LISTEN_MIXERS;

  // ================================================================
  // Resets
  // ================================================================

  logic core_rst_n;
  logic cfg_rst_n;

  tfe_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  tfe_reset_sync u_rst_cfg (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ================================================================
  // Nets
  // ================================================================

  // stage S1
  logic        smp_valid_s1;
  logic [95:0] smp_data_s1;
  logic        line_s1;
  logic        frame_s1;
  logic        bist_s1;

  // tracker, stage S2
  logic        trk_locked_s2;
  logic [8:0]  trk_pos_s2;
  logic        trk_line_start_s2;
  logic        trk_first_s2;
  logic        trk_frame_start_s2;
  logic        trk_err_s2;
  logic        trk_bank_rd_s2;
  logic        trk_rd_primed_s2;
  logic        trk_bist_s2;
  logic        trk_lst_close_s2;
  logic        trk_lst_complete_s2;
  logic [7:0]  trk_frame_count_s2;
  logic [1:0]  primed;
  logic [15:0] line_early;
  logic [15:0] line_missing;
  logic        locked;

  // registers
  logic                        hop_en;
  logic [4:0]                  sense_lines;
  logic [4:0]                  listen_lines;
  logic [2:0]                  learn_shift;
  logic [2:0]                  hop_margin;
  logic [CANDIDATES-1:0]       cand_mask;
  logic                        gate_open;
  logic [4:0]                  sense_init;
  logic [CANDIDATES-1:0][23:0] cand_step;

  // hop controller, stage S3
  logic [23:0]        sense_step_s3;
  logic               trk_first_s3;
  logic               lst_start_s3;
  logic [M-1:0][23:0] lst_step_s3;
  logic [M-1:0]       lst_use_sense_s3;
  logic [4:0]         inuse_s3;
  logic               hop_now_s3;
  logic [15:0]        hop_count;

  // oscillators, stage S4
  logic [9:0]         sense_index_s3;
  logic signed [9:0]  sense_sine_s4;
  logic signed [9:0]  sense_cosine_s4;
  logic [M-1:0][9:0]  listen_sine_s4;
  logic [M-1:0][9:0]  listen_cosine_s4;

  // lanes
  logic [LANES-1:0]              hdr_valid;
  logic [LANES-1:0][63:0]        hdr_data;
  logic [LANES-1:0]              word_valid;
  logic [LANES-1:0][63:0]        word_data;
  logic [LANES-1:0]              mix_done;
  logic [LANES-1:0][M-1:0][35:0] mix_i;
  logic [LANES-1:0][M-1:0][35:0] mix_q;
  logic [LANES-1:0][1:0]         lane_bist_fail;

  // spectrum stores
  logic               job_fire;
  logic [M-1:0]       job_we;
  logic [M-1:0]       job_inuse;
  logic [M-1:0][7:0]  job_addr;
  logic               pass_rd;
  logic [7:0]         pass_addr;
  logic [PAIRS-1:0]   store_busy;
  logic [PAIRS-1:0][31:0] store_data;
  logic [PAIRS-1:0]   store_done;
  logic [PAIRS-1:0]   store_err;
  logic [PAIRS-1:0]   store_bist_fail;
  logic               spec_rd_start;
  logic               spec_rd;
  logic [7:0]         spec_addr;
  logic [1:0]         spec_pair;
  logic               spec_half;

  // memory BIST
  logic               bist_busy;
  logic               bist_request;
  logic               bist_en;
  logic               bist_men;
  logic               bist_wen;
  logic               bist_ren;
  logic [7:0]         bist_addr;
  logic               bist_data;
  logic               bist_cmp;
  logic               bist_exp;
  logic               bist_clear;
  logic [MACROS-1:0]  macro_fail;

  logic [31:0]        dropped_total;

  assign macro_fail = {store_bist_fail, lane_bist_fail};

  // ================================================================
  // Ingress and line tracker
  // ================================================================

  tfe_ingress u_ingress (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .tcon_line    (tcon_line),
    .tcon_frame   (tcon_frame),
    .bist_busy    (bist_busy),
    .smp_valid_s1 (smp_valid_s1),
    .smp_data_s1  (smp_data_s1),
    .line_s1      (line_s1),
    .frame_s1     (frame_s1),
    .bist_s1      (bist_s1)
  );

  tfe_line_tracker u_tracker (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .line_s1             (line_s1),
    .frame_s1            (frame_s1),
    .bist_s1             (bist_s1),
    .bist_busy           (bist_busy),
    .listen_lines        (listen_lines),
    .trk_locked_s2       (trk_locked_s2),
    .trk_pos_s2          (trk_pos_s2),
    .trk_line_start_s2   (trk_line_start_s2),
    .trk_first_s2        (trk_first_s2),
    .trk_frame_start_s2  (trk_frame_start_s2),
    .trk_err_s2          (trk_err_s2),
    .trk_bank_rd_s2      (trk_bank_rd_s2),
    .trk_rd_primed_s2    (trk_rd_primed_s2),
    .trk_bist_s2         (trk_bist_s2),
    .trk_lst_close_s2    (trk_lst_close_s2),
    .trk_lst_complete_s2 (trk_lst_complete_s2),
    .trk_frame_count_s2  (trk_frame_count_s2),
    .primed              (primed),
    .line_early          (line_early),
    .line_missing        (line_missing),
    .locked              (locked)
  );

  // ================================================================
  // Oscillators
  // ================================================================

  tfe_nco #(
    .EXCITATION (1'b1)
  ) u_nco_sense (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start_s3        (trk_first_s3),
    .step_s3         (sense_step_s3),
    .follow_s3       (1'b0),
    .follow_index_s3 (10'd0),
    .hop_s3          (hop_now_s3),
    .index_s3        (sense_index_s3),
    .sine_s4         (sense_sine_s4),
    .cosine_s4       (sense_cosine_s4),
    .exc_phase       (exc_phase),
    .exc_hop         (exc_hop)
  );

  for (genvar m = 0; m < M; m++) begin : g_listen
    logic [7:0] exc_phase_unused;
    logic       exc_hop_unused;
    logic [9:0] index_unused;

    tfe_nco u_nco (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .start_s3        (lst_start_s3),
      .step_s3         (lst_step_s3[m]),
      .follow_s3       (lst_use_sense_s3[m]),
      .follow_index_s3 (sense_index_s3),
      .hop_s3          (1'b0),
      .index_s3        (index_unused),
      .sine_s4         (listen_sine_s4[m]),
      .cosine_s4       (listen_cosine_s4[m]),
      .exc_phase       (exc_phase_unused),
      .exc_hop         (exc_hop_unused)
    );
  end

  // ================================================================
  // Lanes
  // ================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    tfe_lane #(
      .LANE          (l),
      .LISTEN_MIXERS (M)
    ) u_lane (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .gate_open          (gate_open),
      .smp_data_s1        (smp_data_s1[12*l +: 12]),
      .smp_valid_s1       (smp_valid_s1),
      .line_s1            (line_s1),
      .bist_s1            (bist_s1),
      .trk_locked_s2      (trk_locked_s2),
      .trk_pos_s2         (trk_pos_s2),
      .trk_frame_start_s2 (trk_frame_start_s2),
      .trk_err_s2         (trk_err_s2),
      .trk_bank_rd_s2     (trk_bank_rd_s2),
      .trk_rd_primed_s2   (trk_rd_primed_s2),
      .trk_bist_s2        (trk_bist_s2),
      .trk_lst_close_s2   (trk_lst_close_s2),
      .trk_frame_count_s2 (trk_frame_count_s2),
      .learn_shift        (learn_shift),
      .sense_lines        (sense_lines),
      .inuse_s3           (inuse_s3),
      .hop_now_s3         (hop_now_s3),
      .sense_sine_s4      (sense_sine_s4),
      .sense_cosine_s4    (sense_cosine_s4),
      .listen_sine_s4     (listen_sine_s4),
      .listen_cosine_s4   (listen_cosine_s4),
      .bist_busy          (bist_busy),
      .bist_en            (bist_en),
      .bist_men           (bist_men),
      .bist_wen           (bist_wen),
      .bist_ren           (bist_ren),
      .bist_addr          (bist_addr),
      .bist_data          (bist_data),
      .bist_cmp           (bist_cmp),
      .bist_exp           (bist_exp),
      .bist_clear         (bist_clear),
      .bist_fail          (lane_bist_fail[l]),
      .hdr_valid          (hdr_valid[l]),
      .hdr_data           (hdr_data[l]),
      .word_valid         (word_valid[l]),
      .word_data          (word_data[l]),
      .mix_done           (mix_done[l]),
      .mix_i              (mix_i[l]),
      .mix_q              (mix_q[l])
    );
  end

  // ================================================================
  // Spectrum stores and hop controller
  // ================================================================

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    tfe_spectrum_store #(
      .PAIR          (p),
      .LISTEN_MIXERS (M)
    ) u_spectrum (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .gate_open  (gate_open),
      .bist_busy  (bist_busy),
      .mix_done   (mix_done[2*p]),
      .mix_i      (mix_i[2*p+1:2*p]),
      .mix_q      (mix_q[2*p+1:2*p]),
      .job_fire   (job_fire),
      .job_we     (job_we),
      .job_inuse  (job_inuse),
      .job_addr   (job_addr),
      .write_busy (store_busy[p]),
      .pass_rd    (pass_rd),
      .pass_addr  (pass_addr),
      .axi_rd     (spec_rd),
      .axi_pair   (spec_pair),
      .axi_addr   (spec_addr),
      .axi_half   (spec_half),
      .axi_done   (store_done[p]),
      .axi_err    (store_err[p]),
      .read_data  (store_data[p]),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_cmp   (bist_cmp),
      .bist_exp   (bist_exp),
      .bist_clear (bist_clear),
      .bist_fail  (store_bist_fail[p])
    );
  end

  tfe_hop_controller #(
    .LISTEN_MIXERS (M)
  ) u_hop (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .gate_open           (gate_open),
    .trk_locked_s2       (trk_locked_s2),
    .trk_pos_s2          (trk_pos_s2),
    .trk_line_start_s2   (trk_line_start_s2),
    .trk_first_s2        (trk_first_s2),
    .trk_frame_start_s2  (trk_frame_start_s2),
    .trk_lst_close_s2    (trk_lst_close_s2),
    .trk_lst_complete_s2 (trk_lst_complete_s2),
    .hop_en              (hop_en),
    .hop_margin          (hop_margin),
    .cand_mask           (cand_mask),
    .learn_shift         (learn_shift),
    .sense_init          (sense_init),
    .cand_step           (cand_step),
    .spec_rd_start       (spec_rd_start),
    .bist_busy           (bist_busy),
    .sense_step_s3       (sense_step_s3),
    .trk_first_s3        (trk_first_s3),
    .lst_start_s3        (lst_start_s3),
    .lst_step_s3         (lst_step_s3),
    .lst_use_sense_s3    (lst_use_sense_s3),
    .inuse_s3            (inuse_s3),
    .hop_now_s3          (hop_now_s3),
    .hop_count           (hop_count),
    .job_fire            (job_fire),
    .job_we              (job_we),
    .job_inuse           (job_inuse),
    .job_addr            (job_addr),
    .store_busy          (store_busy),
    .pass_rd             (pass_rd),
    .pass_addr           (pass_addr),
    .store_data          (store_data)
  );

  // ================================================================
  // Result egress
  // ================================================================

  tfe_egress u_egress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gate_open     (gate_open),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .dropped_total (dropped_total)
  );

  // ================================================================
  // Registers
  // ================================================================

  tfe_regs u_regs (
    .clk_cfg            (clk_cfg),
    .cfg_rst_n          (cfg_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_bresp          (cfg_bresp),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_araddr         (cfg_araddr),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .trk_first_s2       (trk_first_s2),
    .trk_frame_start_s2 (trk_frame_start_s2),
    .locked             (locked),
    .primed             (primed),
    .line_early         (line_early),
    .line_missing       (line_missing),
    .dropped_total      (dropped_total),
    .hop_count          (hop_count),
    .inuse              (inuse_s3),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .macro_fail         (macro_fail),
    .hop_en             (hop_en),
    .sense_lines        (sense_lines),
    .listen_lines       (listen_lines),
    .learn_shift        (learn_shift),
    .hop_margin         (hop_margin),
    .cand_mask          (cand_mask),
    .gate_open          (gate_open),
    .sense_init         (sense_init),
    .cand_step          (cand_step),
    .bist_request       (bist_request),
    .spec_rd_start      (spec_rd_start),
    .spec_rd            (spec_rd),
    .spec_addr          (spec_addr),
    .spec_pair          (spec_pair),
    .spec_half          (spec_half),
    .spec_done          (store_done),
    .spec_err           (store_err),
    .spec_data          (store_data)
  );

  // ================================================================
  // Memory BIST
  // ================================================================

  tfe_mbist u_mbist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .bist_start   (bist_start),
    .bist_request (bist_request),
    .macro_fail   (macro_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_exp     (bist_exp),
    .bist_clear   (bist_clear),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
