// ----------------------------------------------------------------
// tfe_demodulator.sv   Residual I/Q demodulator of one lane
// ----------------------------------------------------------------

module tfe_demodulator #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               gate_open,
  input  logic [4:0]         sense_lines,

  // sample at S3
  input  logic [11:0]        sample_s3,
  // The rounded residual leaves the three low template bits unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        template_s3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               valid_s3,
  input  logic               locked_s3,
  input  logic [8:0]         position_s3,
  input  logic               frame_start_s3,
  input  logic               error_s3,
  input  logic               primed_s3,
  input  logic               bist_s3,
  input  logic               listen_close_s3,
  input  logic [7:0]         frame_count_s3,
  input  logic [4:0]         inuse_s3,
  input  logic               hop_now_s3,

  // sense oscillator
  input  logic signed [9:0]  sine_s4,
  input  logic signed [9:0]  cosine_s4,

  // residual for the listen mixers
  output logic signed [12:0] residual_s5,
  output logic               valid_s5,
  output logic               listen_close_s5,
  output logic               listen_close_s6,

  // result words
  output logic               hdr_valid,
  output logic [63:0]        hdr_data,
  output logic               word_valid,
  output logic [63:0]        word_data
);

  localparam logic [8:0] WINDOW_START = 9'(16 * LANE);
  localparam logic [2:0] LANE_INDEX   = 3'(LANE);

  // ----------------------------------------------------------------
  // Stage S3: residual and window starts
  // ----------------------------------------------------------------

  logic signed [12:0] residual;
  logic               active_s3;
  logic               window_start;
  logic               window_open_q;
  logic               frame_pending_q;
  logic [5:0]         line_count_q;
  logic               close_s3;
  logic               begin_s3;

  // x - ((T + 8) >>> 4) is written as x + ~(T >>> 4) + !T[3], one adder
  // with a carry in.
  assign residual  = $signed({sample_s3[11], sample_s3}) + $signed(~{template_s3[15], template_s3[15:4]}) + $signed({12'd0, !template_s3[3]});
  assign active_s3 = valid_s3 & locked_s3;

  // Window starts
  assign window_start = locked_s3 & (position_s3 == WINDOW_START);
  assign close_s3     = window_start & window_open_q & ((line_count_q > {1'b0, sense_lines}) | frame_pending_q | frame_start_s3);
  assign begin_s3     = window_start & !window_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open_q   <= 1'b0;
      frame_pending_q <= 1'b0;
      line_count_q    <= 6'd0;
    end else if (window_start) begin
      window_open_q   <= 1'b1;
      frame_pending_q <= 1'b0;
      line_count_q    <= (close_s3 | begin_s3) ? 6'd1 : line_count_q + 6'd1;
    end else if (frame_start_s3) begin
      frame_pending_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Stages S4 to S6: residual transport and tags
  // ----------------------------------------------------------------

  logic signed [12:0] residual_s4;
  logic               active_s4;
  logic               active_s6;
  logic [3:0]         channel_s4;
  logic [3:0]         channel_s5;
  logic [3:0]         channel_s6;
  logic               close_s4;
  logic               close_s5;
  logic               close_s6;
  logic               begin_s4;
  logic               begin_s5;
  logic               begin_s6;
  logic               report_s4;
  logic               report_s5;
  logic               report_s6;
  logic               spoiled_s4;
  logic               spoiled_s5;
  logic               spoiled_s6;
  logic               error_s4;
  logic               error_s5;
  logic               error_s6;
  logic               hop_s4;
  logic               hop_s5;
  logic               hop_s6;
  logic [5:0]         lines_s4;
  logic [5:0]         lines_s5;
  logic [5:0]         lines_s6;
  logic [4:0]         inuse_s4;
  logic [4:0]         inuse_s5;
  logic [4:0]         inuse_s6;
  logic [7:0]         frame_s4;
  logic [7:0]         frame_s5;
  logic [7:0]         frame_s6;
  logic               listen_close_s4;
  logic signed [9:0]  sine_s5;
  logic signed [9:0]  cosine_s5;

  // Residual register, the first demodulator stage
  // Samples that are not accumulated carry a zero residual, so that the
  // products need no qualifier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_s4     <= '0;
      active_s4       <= 1'b0;
      channel_s4      <= 4'd0;
      close_s4        <= 1'b0;
      begin_s4        <= 1'b0;
      report_s4       <= 1'b0;
      spoiled_s4      <= 1'b0;
      error_s4        <= 1'b0;
      hop_s4          <= 1'b0;
      lines_s4        <= 6'd0;
      inuse_s4        <= 5'd0;
      frame_s4        <= 8'd0;
      listen_close_s4 <= 1'b0;
    end else begin
      residual_s4     <= active_s3 ? residual : 13'sd0;
      active_s4       <= active_s3;
      channel_s4      <= position_s3[3:0];
      close_s4        <= close_s3;
      begin_s4        <= begin_s3;
      report_s4       <= close_s3 & !bist_s3;
      spoiled_s4      <= !primed_s3;
      error_s4        <= error_s3;
      hop_s4          <= hop_now_s3;
      lines_s4        <= line_count_q;
      inuse_s4        <= inuse_s3;
      frame_s4        <= frame_count_s3;
      listen_close_s4 <= listen_close_s3;
    end
  end

  // North transport, shared with the listen mixers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_s5     <= '0;
      valid_s5        <= 1'b0;
      channel_s5      <= 4'd0;
      close_s5        <= 1'b0;
      begin_s5        <= 1'b0;
      report_s5       <= 1'b0;
      spoiled_s5      <= 1'b0;
      error_s5        <= 1'b0;
      hop_s5          <= 1'b0;
      lines_s5        <= 6'd0;
      inuse_s5        <= 5'd0;
      frame_s5        <= 8'd0;
      listen_close_s5 <= 1'b0;
      sine_s5         <= '0;
      cosine_s5       <= '0;
    end else begin
      residual_s5     <= residual_s4;
      valid_s5        <= active_s4;
      channel_s5      <= channel_s4;
      close_s5        <= close_s4;
      begin_s5        <= begin_s4;
      report_s5       <= report_s4;
      spoiled_s5      <= spoiled_s4;
      error_s5        <= error_s4;
      hop_s5          <= hop_s4;
      lines_s5        <= lines_s4;
      inuse_s5        <= inuse_s4;
      frame_s5        <= frame_s4;
      listen_close_s5 <= listen_close_s4;
      sine_s5         <= sine_s4;
      cosine_s5       <= cosine_s4;
    end
  end

  // ----------------------------------------------------------------
  // Stage S5: products
  // ----------------------------------------------------------------

  logic signed [21:0] product_i_s6;
  logic signed [21:0] product_q_s6;
  logic [15:0]        gate_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_s6    <= '0;
      product_q_s6    <= '0;
      active_s6       <= 1'b0;
      channel_s6      <= 4'd0;
      close_s6        <= 1'b0;
      begin_s6        <= 1'b0;
      report_s6       <= 1'b0;
      spoiled_s6      <= 1'b0;
      error_s6        <= 1'b0;
      hop_s6          <= 1'b0;
      lines_s6        <= 6'd0;
      inuse_s6        <= 5'd0;
      frame_s6        <= 8'd0;
      listen_close_s6 <= 1'b0;
    end else begin
      product_i_s6    <= 22'(residual_s5 * cosine_s5);
      product_q_s6    <= 22'(residual_s5 * sine_s5);
      active_s6       <= valid_s5;
      channel_s6      <= channel_s5;
      close_s6        <= close_s5;
      begin_s6        <= begin_s5;
      report_s6       <= report_s5;
      spoiled_s6      <= spoiled_s5;
      error_s6        <= error_s5;
      hop_s6          <= hop_s5;
      lines_s6        <= lines_s5;
      inuse_s6        <= inuse_s5;
      frame_s6        <= frame_s5;
      listen_close_s6 <= listen_close_s5;
    end
  end

  // Channel clock enables, one cycle ahead of the accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable_q <= 16'd0;
    end else begin
      gate_enable_q <= (16'd1 << channel_s5) | {16{gate_open}};
    end
  end

  // ----------------------------------------------------------------
  // Stage S6: channel accumulators
  // ----------------------------------------------------------------

  logic [15:0][31:0]  accumulator_i;
  logic [15:0][31:0]  accumulator_q;
  logic [15:0]        load;
  logic [31:0]        selected_i;
  logic [31:0]        selected_q;
  logic [15:0]        pending_q;
  logic               restart;
  logic [31:0]        sum_i;
  logic [31:0]        sum_q;

  // Restart at a channel's first sample in the window
  assign restart    = close_s6 | begin_s6 | pending_q[channel_s6];
  assign selected_i = accumulator_i[channel_s6];
  assign selected_q = accumulator_q[channel_s6];
  assign sum_i      = (restart ? 32'd0 : selected_i) + 32'(product_i_s6);
  assign sum_q      = (restart ? 32'd0 : selected_q) + 32'(product_q_s6);
  assign load       = 16'd1 << channel_s6;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic        gated_clk;
    logic [31:0] in_phase_q;
    logic [31:0] quadrature_q;

    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable_q[c]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_phase_q   <= 32'd0;
        quadrature_q <= 32'd0;
      end else if (load[c]) begin
        in_phase_q   <= sum_i;
        quadrature_q <= sum_q;
      end
    end

    assign accumulator_i[c] = in_phase_q;
    assign accumulator_q[c] = quadrature_q;
  end

  // Channels waiting for their restart
  // Every window start is the sample of channel 0, which restarts at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 16'd0;
    end else if (close_s6 || begin_s6) begin
      pending_q <= 16'hfffe;
    end else if (restart) begin
      pending_q[channel_s6] <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Stage S6: window header state
  // ----------------------------------------------------------------

  logic        emit_q;
  logic        word_emit;
  logic        header_emit;
  logic        invalid_q;
  logic        straddle_q;
  logic [14:0] samples_q;
  logic [15:0] window_index_q;

  // The closing sample belongs to the new window, except that a line-sync
  // error there still spoils the closing one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_q      <= 1'b0;
      straddle_q     <= 1'b0;
      samples_q      <= 15'd0;
      window_index_q <= 16'd0;
    end else if (close_s6 || begin_s6) begin
      invalid_q      <= spoiled_s6;
      straddle_q     <= 1'b0;
      samples_q      <= {14'd0, active_s6};
      window_index_q <= window_index_q + {15'd0, close_s6};
    end else begin
      invalid_q      <= invalid_q | spoiled_s6 | error_s6;
      straddle_q     <= straddle_q | hop_s6;
      samples_q      <= samples_q + {14'd0, active_s6};
    end
  end

  // Discard of windows closed during BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
    end else if (close_s6) begin
      emit_q <= report_s6;
    end
  end

  assign word_emit   = restart & (close_s6 ? report_s6 : emit_q);
  assign header_emit = report_s6;

  // ----------------------------------------------------------------
  // Stage S7: result words
  // ----------------------------------------------------------------

  logic [3:0]  word_channel_q;
  logic [27:0] word_i_q;
  logic [27:0] word_q_q;
  logic [4:0]  header_candidate_q;
  logic [5:0]  header_lines_q;
  logic        header_invalid_q;
  logic        header_straddle_q;
  logic [14:0] header_samples_q;
  logic [15:0] header_window_q;
  logic [7:0]  header_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_channel_q <= 4'd0;
      word_i_q       <= 28'd0;
      word_q_q       <= 28'd0;
    end else begin
      word_valid <= word_emit;
      if (word_emit) begin
        word_channel_q <= channel_s6;
        word_i_q       <= selected_i[31:4];
        word_q_q       <= selected_q[31:4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid          <= 1'b0;
      header_candidate_q <= 5'd0;
      header_lines_q     <= 6'd0;
      header_invalid_q   <= 1'b0;
      header_straddle_q  <= 1'b0;
      header_samples_q   <= 15'd0;
      header_window_q    <= 16'd0;
      header_frame_q     <= 8'd0;
    end else begin
      hdr_valid <= header_emit;
      if (header_emit) begin
        header_candidate_q <= inuse_s6;
        header_lines_q     <= lines_s6;
        header_invalid_q   <= invalid_q | error_s6;
        header_straddle_q  <= straddle_q;
        header_samples_q   <= samples_q;
        header_window_q    <= window_index_q;
        header_frame_q     <= frame_s6;
      end
    end
  end

  // Word formats
  assign word_data = {1'b0, LANE_INDEX, word_channel_q, word_i_q, word_q_q};
  assign hdr_data  = {1'b1, LANE_INDEX, header_candidate_q, header_lines_q, header_invalid_q, header_straddle_q, 8'd0,
                      header_samples_q, header_window_q, header_frame_q};

endmodule
