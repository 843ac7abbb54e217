// ----------------------------------------------------------------
// tfe_spectrum_store.sv   Listen power history of one lane pair
// ----------------------------------------------------------------

module tfe_spectrum_store #(
  parameter int PAIR          = 0,
  parameter int LISTEN_MIXERS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   gate_open,
  input  logic                                   bist_busy,

  // listen sums of lanes 2p and 2p+1
  input  logic                                   mix_done,
  input  logic [1:0][LISTEN_MIXERS-1:0][35:0]    mix_i,
  input  logic [1:0][LISTEN_MIXERS-1:0][35:0]    mix_q,

  // write job of the last complete listen window
  input  logic                                   job_fire,
  input  logic [LISTEN_MIXERS-1:0]               job_we,
  input  logic [LISTEN_MIXERS-1:0]               job_inuse,
  input  logic [LISTEN_MIXERS-1:0][7:0]          job_addr,
  output logic                                   write_busy,

  // ranking pass
  input  logic                                   pass_rd,
  input  logic [7:0]                             pass_addr,

  // AXI4-Lite window
  input  logic                                   axi_rd,
  input  logic [1:0]                             axi_pair,
  input  logic [7:0]                             axi_addr,
  input  logic                                   axi_half,
  output logic                                   axi_done,
  output logic                                   axi_err,

  // read data, the pass's lane maximum or the AXI4-Lite half word
  output logic [31:0]                            read_data,

  // memory BIST
  input  logic                                   bist_en,
  input  logic                                   bist_men,
  input  logic                                   bist_wen,
  input  logic                                   bist_ren,
  input  logic [7:0]                             bist_addr,
  input  logic                                   bist_data,
  input  logic                                   bist_cmp,
  input  logic                                   bist_exp,
  input  logic                                   bist_clear,
  output logic                                   bist_fail
);

  localparam int M          = LISTEN_MIXERS;
  localparam int MIXER_BITS = (M > 1) ? $clog2(M) : 1;

  // ================================================================
  // Capture of the listen sums
  // ================================================================

  // The sums stay at the mixers only until the next listen close, which
  // a line-sync error can bring one cycle later, so they are copied at
  // the first mix_done after the job. The low 16 bits matter only for
  // the difference of the in-use candidate and are kept for that mixer.
  // Element e of a mixer is lane e[1], I for e[0] = 0 and Q for e[0] = 1.
  logic                    armed_q;
  logic                    hold_clock_q;
  logic                    hold_clk;
  logic                    capture;
  logic [M-1:0][3:0][19:0] hold_high_q;
  logic [3:0][15:0]        hold_low_q;
  logic [3:0][15:0]        inuse_low;

  assign capture = armed_q & mix_done;

  always_comb begin
    inuse_low = '0;
    for (int m = 0; m < M; m++) begin
      if (job_inuse[m]) begin
        inuse_low[0] = mix_i[0][m][15:0];
        inuse_low[1] = mix_q[0][m][15:0];
        inuse_low[2] = mix_i[1][m][15:0];
        inuse_low[3] = mix_q[1][m][15:0];
      end
    end
  end

  // Every clock gate of the store is open in reset, so that the gated
  // flops see the reset even when it gives no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q      <= 1'b0;
      hold_clock_q <= 1'b1;
    end else begin
      armed_q      <= job_fire | (armed_q & !mix_done);
      hold_clock_q <= job_fire | (armed_q & !mix_done) | gate_open;
    end
  end

  tfe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_clock_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_high_q <= '0;
      hold_low_q  <= '0;
    end else if (capture) begin
      for (int m = 0; m < M; m++) begin
        hold_high_q[m][0] <= mix_i[0][m][35:16];
        hold_high_q[m][1] <= mix_q[0][m][35:16];
        hold_high_q[m][2] <= mix_i[1][m][35:16];
        hold_high_q[m][3] <= mix_q[1][m][35:16];
      end
      hold_low_q <= inuse_low;
    end
  end

  // ================================================================
  // Sequence control
  // ================================================================

  // 4M elements pass one per cycle through operand, difference, two
  // square stages and the power sum. Every fourth cycle completes a word.
  logic                       issue_q;
  logic [MIXER_BITS-1:0]      issue_mixer_q;
  logic [1:0]                 issue_element_q;
  logic                       busy_q;
  logic                       busy_d;
  logic                       seq_clock_q;
  logic                       seq_clk;
  logic                       write_q;
  logic                       write_last_q;
  logic [3:0]                 tag_valid_q;
  logic [3:0][MIXER_BITS-1:0] tag_mixer_q;
  logic [3:0][1:0]            tag_element_q;
  logic                       tag_inuse_q;

  assign busy_d = capture | (busy_q & !write_last_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q         <= 1'b0;
      issue_mixer_q   <= '0;
      issue_element_q <= '0;
      busy_q          <= 1'b0;
      seq_clock_q     <= 1'b1;
    end else begin
      busy_q      <= busy_d;
      seq_clock_q <= busy_d | gate_open;
      if (capture) begin
        issue_q         <= 1'b1;
        issue_mixer_q   <= '0;
        issue_element_q <= '0;
      end else if (issue_q) begin
        issue_element_q <= issue_element_q + 2'd1;
        if (issue_element_q == 2'd3) begin
          if (issue_mixer_q == MIXER_BITS'(M - 1)) begin
            issue_q       <= 1'b0;
            issue_mixer_q <= '0;
          end else begin
            issue_mixer_q <= issue_mixer_q + 1'b1;
          end
        end
      end
    end
  end

  assign write_busy = busy_q;

  // Tags of the operand, difference and square stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q   <= '0;
      tag_mixer_q   <= '0;
      tag_element_q <= '0;
      tag_inuse_q   <= '0;
    end else begin
      tag_valid_q   <= {tag_valid_q[2:0], issue_q};
      tag_mixer_q   <= {tag_mixer_q[2:0], issue_mixer_q};
      tag_element_q <= {tag_element_q[2:0], issue_element_q};
      tag_inuse_q   <= job_inuse[issue_mixer_q];
    end
  end

  tfe_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_clock_q),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  // ================================================================
  // Power pipeline
  // ================================================================

  logic signed [35:0] operand_q;
  logic [3:0][35:0]   previous_q;
  logic signed [19:0] level_q;
  logic [18:0]        square_high_q;
  logic signed [19:0] square_cross_q;
  logic [19:0]        square_low_q;
  logic [37:0]        square_q;
  logic [37:0]        square_i_q;
  logic [63:0]        word_q;
  logic [7:0]         write_addr_q;

  logic signed [35:0] subtrahend;
  logic signed [20:0] scaled;
  logic signed [19:0] level;
  logic signed [9:0]  level_high;
  logic [9:0]         level_low;
  logic [37:0]        square_sum;
  logic [31:0]        power;

  // Operand, with the low half only for the in-use candidate
  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q <= '0;
    end else begin
      operand_q <= {hold_high_q[issue_mixer_q][issue_element_q],
                    job_inuse[issue_mixer_q] ? hold_low_q[issue_element_q] : 16'd0};
    end
  end

  // Difference with the previous sums, shift and saturation
  assign subtrahend = tag_inuse_q ? $signed(previous_q[tag_element_q[0]]) : 36'sd0;
  assign scaled     = 21'((37'(operand_q) - 37'(subtrahend)) >>> 16);

  always_comb begin
    if (!scaled[20] && scaled[19]) begin
      level = 20'sh7ffff;
    end else if (scaled[20] && (!scaled[19] || (scaled[18:0] == 19'd0))) begin
      level = 20'sh80001;
    end else begin
      level = scaled[19:0];
    end
  end

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q    <= '0;
      previous_q <= '0;
    end else begin
      level_q <= level;
      if (tag_valid_q[0] && tag_inuse_q) begin
        previous_q[tag_element_q[0]] <= operand_q;
      end
    end
  end

  // The square takes two stages. The partial products of the signed high
  // half and the unsigned low half are registered, then summed.
  assign level_high = level_q[19:10];
  assign level_low  = level_q[9:0];

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high_q  <= '0;
      square_cross_q <= '0;
      square_low_q   <= '0;
    end else begin
      square_high_q  <= 19'(level_high * level_high);
      square_cross_q <= 20'(level_high * $signed({1'b0, level_low}));
      square_low_q   <= level_low * level_low;
    end
  end

  assign square_sum = 38'($signed({1'b0, square_high_q, 20'd0})
                        + (40'(square_cross_q) <<< 11)
                        + $signed({20'd0, square_low_q}));

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q <= '0;
    end else begin
      square_q <= square_sum;
    end
  end

  // Power of each lane, and the word of both lanes
  assign power = 32'(({1'b0, square_i_q} + {1'b0, square_q}) >> 7);

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i_q   <= '0;
      word_q       <= '0;
      write_addr_q <= '0;
    end else begin
      square_i_q <= square_q;
      if (tag_valid_q[3] && (tag_element_q[3] == 2'd1)) begin
        word_q[31:0] <= power;
      end
      if (tag_valid_q[3] && (tag_element_q[3] == 2'd3)) begin
        word_q[63:32] <= power;
        write_addr_q  <= job_addr[tag_mixer_q[3]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_last_q <= 1'b0;
    end else begin
      write_q      <= tag_valid_q[3] & (tag_element_q[3] == 2'd3) & job_we[tag_mixer_q[3]];
      write_last_q <= tag_valid_q[3] & (tag_element_q[3] == 2'd3) & (tag_mixer_q[3] == MIXER_BITS'(M - 1));
    end
  end

  // ================================================================
  // Macro port
  // ================================================================

  // The write goes first, then an AXI4-Lite read, then the pass. While
  // BIST runs no access reaches the macro, and an AXI4-Lite read that
  // meets it completes with an error.
  logic        pass_rd_q;
  logic [7:0]  pass_addr_q;
  logic        axi_pending_q;
  logic [7:0]  axi_addr_q;
  logic        write_go;
  logic        axi_go;
  logic        axi_drop;
  logic        pass_go;
  logic        men;
  logic [7:0]  addr;
  logic [63:0] dout;

  assign write_go = write_q & !bist_busy;
  assign axi_go   = axi_pending_q & !write_q & !bist_busy;
  assign axi_drop = axi_pending_q & bist_busy;
  assign pass_go  = pass_rd_q & !write_q & !axi_pending_q & !bist_busy;
  assign men      = write_go | axi_go | pass_go;
  assign addr     = write_q ? write_addr_q : (axi_pending_q ? axi_addr_q : pass_addr_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_rd_q     <= 1'b0;
      pass_addr_q   <= '0;
      axi_pending_q <= 1'b0;
      axi_addr_q    <= '0;
    end else begin
      pass_rd_q   <= pass_rd;
      pass_addr_q <= pass_addr;
      if (axi_rd && (axi_pair == 2'(PAIR))) begin
        axi_pending_q <= 1'b1;
        axi_addr_q    <= axi_addr;
      end else if (axi_go || axi_drop) begin
        axi_pending_q <= 1'b0;
      end
    end
  end

  tfe_sram_256x64 u_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (men),
    .wen        (write_go),
    .ren        (axi_go | pass_go),
    .addr       (addr),
    .din        (word_q),
    .dout_q     (dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // ================================================================
  // Read return
  // ================================================================

  // A read latched at the end of cycle c is in dout from cycle c + 2 and
  // in the output register from cycle c + 3.
  logic        read_d1_q;
  logic        axi_d1_q;
  logic        axi_d2_q;
  logic        err_d1_q;
  logic        err_d2_q;
  logic        axi_done_q;
  logic        axi_err_q;
  logic        out_clock_q;
  logic        out_clk;
  logic [31:0] out_q;
  logic [31:0] lane_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1_q   <= 1'b0;
      axi_d1_q    <= 1'b0;
      axi_d2_q    <= 1'b0;
      err_d1_q    <= 1'b0;
      err_d2_q    <= 1'b0;
      axi_done_q  <= 1'b0;
      axi_err_q   <= 1'b0;
      out_clock_q <= 1'b1;
    end else begin
      read_d1_q   <= axi_go | pass_go;
      axi_d1_q    <= axi_go | axi_drop;
      axi_d2_q    <= axi_d1_q;
      err_d1_q    <= axi_drop;
      err_d2_q    <= err_d1_q;
      axi_done_q  <= axi_d2_q;
      axi_err_q   <= err_d2_q;
      out_clock_q <= read_d1_q | gate_open;
    end
  end

  tfe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_clock_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign lane_max = (dout[63:32] > dout[31:0]) ? dout[63:32] : dout[31:0];

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= '0;
    end else if (axi_d2_q) begin
      out_q <= axi_half ? dout[63:32] : dout[31:0];
    end else begin
      out_q <= lane_max;
    end
  end

  assign read_data = out_q;
  assign axi_done  = axi_done_q;
  assign axi_err   = axi_err_q;

endmodule
