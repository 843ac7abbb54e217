// ----------------------------------------------------------------
// tfe_hop_controller.sv   Candidate schedule, history and hop decision
// ----------------------------------------------------------------

module tfe_hop_controller
  import tfe_pkg::*;
#(
  parameter int LISTEN_MIXERS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                gate_open,

  // line tracker, stage S2
  input  logic                                trk_locked_s2,
  input  logic [8:0]                          trk_pos_s2,
  input  logic                                trk_line_start_s2,
  input  logic                                trk_first_s2,
  input  logic                                trk_frame_start_s2,
  input  logic                                trk_lst_close_s2,
  input  logic                                trk_lst_complete_s2,

  // registers
  input  logic                                hop_en,
  input  logic [2:0]                          hop_margin,
  input  logic [CANDIDATES-1:0]               cand_mask,
  input  logic [2:0]                          learn_shift,
  input  logic [4:0]                          sense_init,
  input  logic [CANDIDATES-1:0][23:0]         cand_step,
  input  logic                                spec_rd_start,
  input  logic                                bist_busy,

  // oscillators and lanes, stage S3
  output logic [23:0]                         sense_step_s3,
  output logic                                trk_first_s3,
  output logic                                lst_start_s3,
  output logic [LISTEN_MIXERS-1:0][23:0]      lst_step_s3,
  output logic [LISTEN_MIXERS-1:0]            lst_use_sense_s3,
  output logic [4:0]                          inuse_s3,
  output logic                                hop_now_s3,
  output logic [15:0]                         hop_count,

  // spectrum stores
  output logic                                job_fire,
  output logic [LISTEN_MIXERS-1:0]            job_we,
  output logic [LISTEN_MIXERS-1:0]            job_inuse,
  output logic [LISTEN_MIXERS-1:0][7:0]       job_addr,
  input  logic [PAIRS-1:0]                    store_busy,
  output logic                                pass_rd,
  output logic [7:0]                          pass_addr,
  input  logic [PAIRS-1:0][31:0]              store_data
);

  localparam int M = LISTEN_MIXERS;

  // ================================================================
  // Schedule and in-use candidate
  // ================================================================

  logic [4:0]  base_q;
  logic [4:0]  inuse_q;
  logic        prev_valid_q;
  logic        decision_hop_q;
  logic [4:0]  decision_best_q;

  logic        close_complete;
  logic        hop_take;
  logic [4:0]  new_inuse;
  logic [4:0]  base_step;
  logic [4:0]  base_next;

  assign close_complete = trk_lst_close_s2 & trk_lst_complete_s2;
  assign hop_take       = trk_frame_start_s2 & !trk_first_s2 & decision_hop_q;
  assign new_inuse      = trk_first_s2 ? sense_init : (hop_take ? decision_best_q : inuse_q);
  assign base_step      = (base_q + 5'(M) >= 5'(CANDIDATES)) ? base_q + 5'(M) - 5'(CANDIDATES) : base_q + 5'(M);
  assign base_next      = close_complete ? base_step : base_q;

  // Candidates of this window (for the job) and of the next one
  logic [M-1:0][4:0] cand_now;
  logic [M-1:0][4:0] cand_next;

  always_comb begin
    for (int m = 0; m < M; m++) begin
      cand_now[m]  = (base_q + 5'(m) >= 5'(CANDIDATES)) ? base_q + 5'(m) - 5'(CANDIDATES) : base_q + 5'(m);
      cand_next[m] = (base_next + 5'(m) >= 5'(CANDIDATES)) ? base_next + 5'(m) - 5'(CANDIDATES) : base_next + 5'(m);
    end
  end

  // ================================================================
  // Candidate steps
  // ================================================================

  // One selector serves the sense step at a frame start and the ranking
  // pass otherwise. A frame start is a line start, which ends any pass.
  logic [4:0]            pass_cand_q;
  logic [4:0]            step_index;
  logic [23:0]           step_selected;
  logic [M-1:0][23:0]    listen_step;

  assign step_index = (trk_first_s2 | trk_frame_start_s2) ? new_inuse : pass_cand_q;

  always_comb begin
    step_selected = '0;
    listen_step   = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (step_index == 5'(k)) begin
        step_selected = cand_step[k];
      end
      for (int m = 0; m < M; m++) begin
        if (cand_next[m] == 5'(k)) begin
          listen_step[m] = cand_step[k];
        end
      end
    end
  end

  // Stage S3 controls
  logic [23:0]        sense_step_q;
  logic               first_q;
  logic               lst_start_q;
  logic [M-1:0][23:0] lst_step_q;
  logic [M-1:0]       lst_use_sense_q;
  logic               hop_now_q;
  logic [15:0]        hop_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sense_step_q    <= '0;
      inuse_q         <= '0;
      first_q         <= 1'b0;
      lst_start_q     <= 1'b0;
      lst_step_q      <= '0;
      lst_use_sense_q <= '0;
      hop_now_q       <= 1'b0;
      hop_count_q     <= '0;
      base_q          <= '0;
    end else begin
      first_q     <= trk_first_s2;
      lst_start_q <= trk_lst_close_s2 | trk_first_s2;
      hop_now_q   <= hop_take;
      base_q      <= base_next;
      if (trk_first_s2 || trk_frame_start_s2) begin
        sense_step_q <= step_selected;
        inuse_q      <= new_inuse;
      end
      if (trk_lst_close_s2 || trk_first_s2) begin
        lst_step_q <= listen_step;
        for (int m = 0; m < M; m++) begin
          lst_use_sense_q[m] <= (cand_next[m] == new_inuse);
        end
      end
      if (hop_take) begin
        hop_count_q <= hop_count_q + 16'd1;
      end
    end
  end

  assign sense_step_s3    = sense_step_q;
  assign trk_first_s3     = first_q;
  assign lst_start_s3     = lst_start_q;
  assign lst_step_s3      = lst_step_q;
  assign lst_use_sense_s3 = lst_use_sense_q;
  assign inuse_s3         = inuse_q;
  assign hop_now_s3       = hop_now_q;
  assign hop_count        = hop_count_q;

  // ================================================================
  // History pointers, valid counts and the write job
  // ================================================================

  logic [CANDIDATES-1:0][3:0] pointer_q;
  logic [CANDIDATES-1:0][3:0] count_q;
  logic                       job_fire_q;
  logic [M-1:0]               job_we_q;
  logic [M-1:0]               job_inuse_q;
  logic [M-1:0][7:0]          job_addr_q;

  logic [M-1:0]               mixer_inuse;
  logic [M-1:0]               mixer_we;
  logic [M-1:0][3:0]          mixer_pointer;
  logic [CANDIDATES-1:0]      written;
  logic [CANDIDATES-1:0]      hop_clear;

  // The in-use candidate is written only as a difference, which needs the
  // previous sums.
  always_comb begin
    mixer_pointer = '0;
    written       = '0;
    for (int m = 0; m < M; m++) begin
      mixer_inuse[m] = (cand_now[m] == inuse_q);
      mixer_we[m]    = !mixer_inuse[m] | prev_valid_q;
      for (int k = 0; k < CANDIDATES; k++) begin
        if (cand_now[m] == 5'(k)) begin
          mixer_pointer[m] = pointer_q[k];
          written[k]       = close_complete & mixer_we[m];
        end
      end
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      hop_clear[k] = hop_take & ((inuse_q == 5'(k)) | (decision_best_q == 5'(k)));
    end
  end

  // A hop at the close of a window acts after that window's update, and
  // BIST holds everything clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q    <= '0;
      count_q      <= '0;
      prev_valid_q <= 1'b0;
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (bist_busy || hop_clear[k]) begin
          pointer_q[k] <= 4'd0;
          count_q[k]   <= 4'd0;
        end else if (written[k]) begin
          pointer_q[k] <= (pointer_q[k] == 4'(HISTORY - 1)) ? 4'd0 : pointer_q[k] + 4'd1;
          count_q[k]   <= (count_q[k] == 4'(HISTORY)) ? count_q[k] : count_q[k] + 4'd1;
        end
      end
      if (bist_busy || hop_take) begin
        prev_valid_q <= 1'b0;
      end else if (close_complete && (mixer_inuse != '0)) begin
        prev_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_fire_q  <= 1'b0;
      job_we_q    <= '0;
      job_inuse_q <= '0;
      job_addr_q  <= '0;
    end else begin
      job_fire_q <= close_complete;
      if (close_complete) begin
        job_we_q    <= mixer_we;
        job_inuse_q <= mixer_inuse;
        for (int m = 0; m < M; m++) begin
          job_addr_q[m] <= {mixer_pointer[m], 4'd0} + {1'b0, mixer_pointer[m], 3'd0} + {3'd0, cand_now[m]};
        end
      end
    end
  end

  assign job_fire  = job_fire_q;
  assign job_we    = job_we_q;
  assign job_inuse = job_inuse_q;
  assign job_addr  = job_addr_q;

  // ================================================================
  // Ranking pass issue
  // ================================================================

  // Entries are read candidate by candidate, history index inner, one
  // address a cycle to all four stores. A write sequence or an AXI4-Lite
  // read stalls the pass, and a line start or BIST discards it.
  localparam int TAG_STAGES = 8;

  logic        pass_issue_q;
  logic        pass_alive_q;
  logic [3:0]  pass_hist_q;
  logic [7:0]  pass_addr_q;
  logic        busy_in_q;
  logic        cmd_rd_q;
  logic [7:0]  cmd_addr_q;
  logic        eval_q;

  logic        pass_start;
  logic        pass_abort;
  logic        pass_done;
  logic        issue;
  logic        alive_d;
  logic [3:0]  count_selected;
  logic        cand_selected_mask;
  logic [14:0] band_mask;
  logic [14:0] residue;
  logic        excluded;

  assign pass_start = trk_locked_s2 & (trk_pos_s2 == 9'd64) & !bist_busy;
  assign pass_abort = trk_line_start_s2 | bist_busy;
  assign issue      = pass_issue_q & !busy_in_q & !spec_rd_start & !pass_abort;
  assign pass_done  = eval_q & pass_alive_q & !pass_abort;
  assign alive_d    = pass_start | (pass_alive_q & !pass_abort & !pass_done);

  always_comb begin
    count_selected     = '0;
    cand_selected_mask = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (pass_cand_q == 5'(k)) begin
        count_selected     = count_q[k];
        cand_selected_mask = cand_mask[k];
      end
    end
  end

  // A step less than 2^(15-k) from a multiple of 32768, the line rate, is
  // in an excluded band, with k = LEARN_SHIFT + 1.
  assign band_mask = ~(15'h7fff >> ({1'b0, learn_shift} + 4'd1));
  assign residue   = step_selected[14:0];
  assign excluded  = ((residue & band_mask) == 15'd0)
                   | (((residue & band_mask) == band_mask) & ((residue & ~band_mask) != 15'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_issue_q <= 1'b0;
      pass_alive_q <= 1'b0;
      pass_cand_q  <= '0;
      pass_hist_q  <= '0;
      pass_addr_q  <= '0;
      busy_in_q    <= 1'b0;
      cmd_rd_q     <= 1'b0;
      cmd_addr_q   <= '0;
    end else begin
      busy_in_q    <= |store_busy;
      pass_alive_q <= alive_d;
      cmd_rd_q     <= issue;
      if (issue) begin
        cmd_addr_q <= pass_addr_q;
      end

      if (pass_start) begin
        pass_issue_q <= 1'b1;
        pass_cand_q  <= '0;
        pass_hist_q  <= '0;
        pass_addr_q  <= '0;
      end else if (pass_abort) begin
        pass_issue_q <= 1'b0;
      end else if (issue) begin
        if (pass_hist_q == 4'(HISTORY - 1)) begin
          pass_hist_q <= '0;
          pass_addr_q <= {3'd0, pass_cand_q + 5'd1};
          pass_cand_q <= pass_cand_q + 5'd1;
          if (pass_cand_q == 5'(CANDIDATES - 1)) begin
            pass_issue_q <= 1'b0;
          end
        end else begin
          pass_hist_q <= pass_hist_q + 4'd1;
          pass_addr_q <= pass_addr_q + 8'(CANDIDATES);
        end
      end
    end
  end

  assign pass_rd   = cmd_rd_q;
  assign pass_addr = cmd_addr_q;

  // Tags of each read, aligned with the data at each stage
  logic [TAG_STAGES-1:0] tag_valid_q;
  logic [TAG_STAGES-1:0] tag_entry_q;
  logic [TAG_STAGES-1:0] tag_first_q;
  logic [TAG_STAGES-1:0] tag_last_q;
  logic [TAG_STAGES-1:0] tag_usable_q;
  logic [TAG_STAGES-1:0] tag_filled_q;
  logic [TAG_STAGES-1:0] tag_full_q;
  logic [TAG_STAGES-1:0] tag_inuse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q  <= '0;
      tag_entry_q  <= '0;
      tag_first_q  <= '0;
      tag_last_q   <= '0;
      tag_usable_q <= '0;
      tag_filled_q <= '0;
      tag_full_q   <= '0;
      tag_inuse_q  <= '0;
    end else begin
      tag_valid_q  <= {tag_valid_q[TAG_STAGES-2:0] & {(TAG_STAGES-1){!pass_abort}}, issue};
      tag_entry_q  <= {tag_entry_q[TAG_STAGES-2:0], pass_hist_q < count_selected};
      tag_first_q  <= {tag_first_q[TAG_STAGES-2:0], pass_hist_q == 4'd0};
      tag_last_q   <= {tag_last_q[TAG_STAGES-2:0], pass_hist_q == 4'(HISTORY - 1)};
      tag_usable_q <= {tag_usable_q[TAG_STAGES-2:0], cand_selected_mask & !excluded};
      tag_filled_q <= {tag_filled_q[TAG_STAGES-2:0], count_selected != 4'd0};
      tag_full_q   <= {tag_full_q[TAG_STAGES-2:0], count_selected == 4'(HISTORY)};
      tag_inuse_q  <= {tag_inuse_q[TAG_STAGES-2:0], pass_cand_q == inuse_q};
    end
  end

  // ================================================================
  // Ranking pass compare stages
  // ================================================================

  logic                    pass_clock_q;
  logic                    pass_clk;
  logic [PAIRS-1:0][31:0]  in_q;
  logic [1:0][31:0]        pair_max_q;
  logic [31:0]             lane_max_q;
  logic [31:0]             run_q;
  logic [31:0]             score_q;
  logic [31:0]             best_score_q;
  logic [31:0]             inuse_score_q;

  logic                    score_valid_q;
  logic                    score_usable_q;
  logic                    score_filled_q;
  logic                    score_full_q;
  logic                    score_inuse_q;
  logic [4:0]              score_cand_q;
  logic                    found_q;
  logic                    ready_q;
  logic [4:0]              best_q;

  logic [31:0]             entry_value;
  logic [31:0]             run_max;
  logic                    eligible;
  logic                    better;
  logic [38:0]             margin_score;
  logic                    hop_result;

  // The gate is open in reset, so that the gated flops see the reset even
  // when it gives no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_clock_q <= 1'b1;
    end else begin
      pass_clock_q <= alive_d | gate_open;
    end
  end

  tfe_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_clock_q),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Transport, then the maximum over the eight lanes in two stages
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q       <= '0;
      pair_max_q <= '0;
      lane_max_q <= '0;
    end else begin
      in_q          <= store_data;
      pair_max_q[0] <= (in_q[1] > in_q[0]) ? in_q[1] : in_q[0];
      pair_max_q[1] <= (in_q[3] > in_q[2]) ? in_q[3] : in_q[2];
      lane_max_q    <= (pair_max_q[1] > pair_max_q[0]) ? pair_max_q[1] : pair_max_q[0];
    end
  end

  // Running maximum over the history of one candidate. An entry beyond
  // the valid count reads as 0, below every power.
  localparam int LAST = TAG_STAGES - 1;

  assign entry_value = tag_entry_q[LAST] ? lane_max_q : 32'd0;
  assign run_max     = (tag_first_q[LAST] || (entry_value > run_q)) ? entry_value : run_q;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= '0;
      score_q <= '0;
    end else if (tag_valid_q[LAST]) begin
      run_q <= run_max;
      if (tag_last_q[LAST]) begin
        score_q <= run_max;
      end
    end
  end

  // Best eligible candidate, readiness and the in-use score
  assign eligible = score_usable_q & !score_inuse_q & score_filled_q;
  assign better   = !found_q | (score_q < best_score_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid_q  <= 1'b0;
      score_usable_q <= 1'b0;
      score_filled_q <= 1'b0;
      score_full_q   <= 1'b0;
      score_inuse_q  <= 1'b0;
      score_cand_q   <= '0;
      found_q        <= 1'b0;
      ready_q        <= 1'b0;
      best_q         <= '0;
      eval_q         <= 1'b0;
    end else begin
      score_valid_q  <= tag_valid_q[LAST] & tag_last_q[LAST] & !pass_abort;
      score_usable_q <= tag_usable_q[LAST];
      score_filled_q <= tag_filled_q[LAST];
      score_full_q   <= tag_full_q[LAST];
      score_inuse_q  <= tag_inuse_q[LAST];
      eval_q         <= score_valid_q & (score_cand_q == 5'(CANDIDATES - 1)) & !pass_abort;

      if (pass_start) begin
        score_cand_q <= '0;
        found_q      <= 1'b0;
        ready_q      <= 1'b1;
      end else if (score_valid_q) begin
        score_cand_q <= score_cand_q + 5'd1;
        if (score_inuse_q || score_usable_q) begin
          ready_q <= ready_q & score_full_q;
        end
        if (eligible && better) begin
          found_q <= 1'b1;
          best_q  <= score_cand_q;
        end
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score_q  <= '0;
      inuse_score_q <= '0;
    end else if (score_valid_q) begin
      if (eligible && better) begin
        best_score_q <= score_q;
      end
      if (score_inuse_q) begin
        inuse_score_q <= score_q;
      end
    end
  end

  // Decision, applied at the next frame start
  assign margin_score = {7'd0, best_score_q} << hop_margin;
  assign hop_result   = hop_en & ready_q & found_q & (margin_score < {7'd0, inuse_score_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_hop_q  <= 1'b0;
      decision_best_q <= '0;
    end else if (trk_line_start_s2) begin
      decision_hop_q <= 1'b0;
    end else if (pass_done) begin
      decision_hop_q  <= hop_result;
      decision_best_q <= best_q;
    end
  end

endmodule
