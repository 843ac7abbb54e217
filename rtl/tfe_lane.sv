// ----------------------------------------------------------------
// tfe_lane.sv   Datapath of one lane of 16 channels
// ----------------------------------------------------------------

module tfe_lane #(
  parameter int LANE          = 0,
  parameter int LISTEN_MIXERS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               gate_open,

  // stage S1
  input  logic [11:0]                        smp_data_s1,
  input  logic                               smp_valid_s1,
  input  logic                               line_s1,
  input  logic                               bist_s1,

  // tracker, stage S2
  input  logic                               trk_locked_s2,
  input  logic [8:0]                         trk_pos_s2,
  input  logic                               trk_frame_start_s2,
  input  logic                               trk_err_s2,
  input  logic                               trk_bank_rd_s2,
  input  logic                               trk_rd_primed_s2,
  input  logic                               trk_bist_s2,
  input  logic                               trk_lst_close_s2,
  input  logic [7:0]                         trk_frame_count_s2,

  // frame registers
  input  logic [2:0]                         learn_shift,
  input  logic [4:0]                         sense_lines,

  // hop controller, stage S3
  input  logic [4:0]                         inuse_s3,
  input  logic                               hop_now_s3,

  // oscillators, stage S4
  input  logic signed [9:0]                  sense_sine_s4,
  input  logic signed [9:0]                  sense_cosine_s4,
  input  logic [LISTEN_MIXERS-1:0][9:0]      listen_sine_s4,
  input  logic [LISTEN_MIXERS-1:0][9:0]      listen_cosine_s4,

  // memory BIST
  input  logic                               bist_busy,
  input  logic                               bist_en,
  input  logic                               bist_men,
  input  logic                               bist_wen,
  input  logic                               bist_ren,
  input  logic [7:0]                         bist_addr,
  input  logic                               bist_data,
  input  logic                               bist_cmp,
  input  logic                               bist_exp,
  input  logic                               bist_clear,
  output logic [1:0]                         bist_fail,

  // result words
  output logic                               hdr_valid,
  output logic [63:0]                        hdr_data,
  output logic                               word_valid,
  output logic [63:0]                        word_data,

  // listen results
  output logic                               mix_done,
  output logic [LISTEN_MIXERS-1:0][35:0]     mix_i,
  output logic [LISTEN_MIXERS-1:0][35:0]     mix_q
);

  logic        read_enable;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [11:0] sample_s2;
  logic        valid_s2;
  logic [11:0] sample_s3;
  logic        valid_s3;
  logic        locked_s3;
  logic [8:0]  position_s3;
  logic        frame_start_s3;
  logic        error_s3;
  logic        bank_s3;
  logic        primed_s3;
  logic        bist_s3;
  logic        listen_close_s3;
  logic [7:0]  frame_count_s3;
  logic [15:0] template_s3;
  logic signed [12:0] residual_s5;
  logic        valid_s5;
  logic        listen_close_s5;
  logic        listen_close_s6;

  // Template read control
  tfe_lane_position u_position (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_s1      (line_s1),
    .bist_s1      (bist_s1),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address)
  );

  // Sample gather and tracker transport
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_s2       <= 12'd0;
      valid_s2        <= 1'b0;
      sample_s3       <= 12'd0;
      valid_s3        <= 1'b0;
      locked_s3       <= 1'b0;
      position_s3     <= 9'd0;
      frame_start_s3  <= 1'b0;
      error_s3        <= 1'b0;
      bank_s3         <= 1'b0;
      primed_s3       <= 1'b0;
      bist_s3         <= 1'b0;
      listen_close_s3 <= 1'b0;
      frame_count_s3  <= 8'd0;
    end else begin
      sample_s2       <= smp_data_s1;
      valid_s2        <= smp_valid_s1;
      sample_s3       <= sample_s2;
      valid_s3        <= valid_s2;
      locked_s3       <= trk_locked_s2;
      position_s3     <= trk_pos_s2;
      frame_start_s3  <= trk_frame_start_s2;
      error_s3        <= trk_err_s2;
      bank_s3         <= trk_bank_rd_s2;
      primed_s3       <= trk_rd_primed_s2;
      bist_s3         <= trk_bist_s2;
      listen_close_s3 <= trk_lst_close_s2;
      frame_count_s3  <= trk_frame_count_s2;
    end
  end

  // Templates
  tfe_template_learner u_learner (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address),
    .sample_s3    (sample_s3),
    .valid_s3     (valid_s3),
    .locked_s3    (locked_s3),
    .position_s3  (position_s3),
    .bank_s3      (bank_s3),
    .primed_s3    (primed_s3),
    .bist_s3      (bist_s3),
    .learn_shift  (learn_shift),
    .template_s3  (template_s3),
    .bist_busy    (bist_busy),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_exp     (bist_exp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // Sense demodulation
  tfe_demodulator #(
    .LANE (LANE)
  ) u_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .gate_open       (gate_open),
    .sense_lines     (sense_lines),
    .sample_s3       (sample_s3),
    .template_s3     (template_s3),
    .valid_s3        (valid_s3),
    .locked_s3       (locked_s3),
    .position_s3     (position_s3),
    .frame_start_s3  (frame_start_s3),
    .error_s3        (error_s3),
    .primed_s3       (primed_s3),
    .bist_s3         (bist_s3),
    .listen_close_s3 (listen_close_s3),
    .frame_count_s3  (frame_count_s3),
    .inuse_s3        (inuse_s3),
    .hop_now_s3      (hop_now_s3),
    .sine_s4         (sense_sine_s4),
    .cosine_s4       (sense_cosine_s4),
    .residual_s5     (residual_s5),
    .valid_s5        (valid_s5),
    .listen_close_s5 (listen_close_s5),
    .listen_close_s6 (listen_close_s6),
    .hdr_valid       (hdr_valid),
    .hdr_data        (hdr_data),
    .word_valid      (word_valid),
    .word_data       (word_data)
  );

  // ----------------------------------------------------------------
  // Listen mixers
  // ----------------------------------------------------------------

  logic accumulate_enable_q;
  logic result_enable_q;
  logic accumulate_clk;
  logic result_clk;

  // Mixer clock enables, one cycle ahead of the accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_enable_q <= 1'b0;
      result_enable_q     <= 1'b0;
      mix_done            <= 1'b0;
    end else begin
      accumulate_enable_q <= valid_s5 | listen_close_s5 | gate_open;
      result_enable_q     <= listen_close_s5 | gate_open;
      mix_done            <= listen_close_s6;
    end
  end

  tfe_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  tfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar m = 0; m < LISTEN_MIXERS; m++) begin : g_mixer
    tfe_listen_mixer u_mixer (
      .clk            (clk),
      .accumulate_clk (accumulate_clk),
      .result_clk     (result_clk),
      .rst_n          (rst_n),
      .sine_s4        (listen_sine_s4[m]),
      .cosine_s4      (listen_cosine_s4[m]),
      .residual_s5    (residual_s5),
      .close_s6       (listen_close_s6),
      .mix_i          (mix_i[m]),
      .mix_q          (mix_q[m])
    );
  end

  // ----------------------------------------------------------------
  // Latency checks
  // ----------------------------------------------------------------

  // The tracker and the lane copy agree on the bank and position latched
  // by the macro, and a sample's tags reach its residual at S4.
  bank_copy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !trk_locked_s2 || ((trk_bank_rd_s2 == $past(read_bank)) && (trk_pos_s2[8:1] == $past(read_address))));
  residual_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    u_demod.active_s4 == $past(smp_valid_s1 && (line_s1 || trk_locked_s2), 3));
  residual_channel: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(line_s1, 3) || (u_demod.channel_s4 == 4'd0));

endmodule
