// ----------------------------------------------------------------
// tfe_line_tracker.sv   Line position, bank select and listen windows
// ----------------------------------------------------------------

module tfe_line_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // stage S1
  input  logic        line_s1,
  input  logic        frame_s1,
  input  logic        bist_s1,
  input  logic        bist_busy,
  input  logic [4:0]  listen_lines,

  // stage S2, broadcast to the lanes
  output logic        trk_locked_s2,
  output logic [8:0]  trk_pos_s2,
  output logic        trk_line_start_s2,
  output logic        trk_first_s2,
  output logic        trk_frame_start_s2,
  output logic        trk_err_s2,
  output logic        trk_bank_rd_s2,
  output logic        trk_rd_primed_s2,
  output logic        trk_bist_s2,
  output logic        trk_lst_close_s2,
  output logic        trk_lst_complete_s2,
  output logic [7:0]  trk_frame_count_s2,

  // status
  output logic [1:0]  primed,
  output logic [15:0] line_early,
  output logic [15:0] line_missing,
  output logic        locked
);

  logic [8:0]  next_position;
  logic        wrapped;
  logic        locked_s1;
  logic [8:0]  position_s1;
  logic        line_start;
  logic        first;
  logic        early;
  logic        missing;
  logic        frame_start;
  logic        bank_s1;
  logic        prime;
  logic [1:0]  primed_set;
  logic        rd_primed_s1;
  logic        line_bist_q;
  logic [1:0]  primed_q;
  logic [5:0]  listen_count_q;
  logic        listen_error_q;
  logic        listen_spoiled_q;
  logic        listen_close;
  logic        listen_complete;

  // Position of the sample at S1
  assign next_position = trk_pos_s2 + 9'd1;
  assign wrapped       = (next_position == 9'd0);
  assign locked_s1     = trk_locked_s2 | line_s1;
  assign position_s1   = line_s1 ? 9'd0 : next_position;

  // Line starts
  assign line_start  = line_s1 | (trk_locked_s2 & wrapped);
  assign first       = line_s1 & !trk_locked_s2;
  assign early       = trk_locked_s2 & line_s1 & !wrapped;
  assign missing     = trk_locked_s2 & !line_s1 & wrapped;
  assign frame_start = line_s1 & frame_s1;
  assign bank_s1     = trk_bank_rd_s2 ^ line_start;

  // Primed flags
  // A line start with the count at 511 ends a full line, whose write bank
  // becomes the new read bank.
  assign prime        = trk_locked_s2 & wrapped & !line_bist_q;
  assign primed_set   = primed_q | ({1'b0, prime} << bank_s1);
  assign rd_primed_s1 = primed_set[bank_s1] & !bist_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed_q    <= 2'b00;
      line_bist_q <= 1'b0;
    end else begin
      primed_q    <= (bist_busy | bist_s1) ? 2'b00 : primed_set;
      line_bist_q <= line_start ? bist_s1 : (line_bist_q | bist_s1);
    end
  end

  // Listen windows
  assign listen_close    = trk_locked_s2 & line_start & ((listen_count_q > {1'b0, listen_lines}) | frame_start);
  assign listen_complete = (listen_count_q == {1'b0, listen_lines} + 6'd1) & !listen_error_q & !early & !missing & !listen_spoiled_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listen_count_q   <= 6'd0;
      listen_error_q   <= 1'b0;
      listen_spoiled_q <= 1'b0;
    end else if (first | listen_close) begin
      listen_count_q   <= 6'd1;
      listen_error_q   <= 1'b0;
      listen_spoiled_q <= !rd_primed_s1;
    end else if (trk_locked_s2) begin
      listen_spoiled_q <= listen_spoiled_q | !rd_primed_s1;
      if (line_start) begin
        listen_count_q <= listen_count_q + 6'd1;
        listen_error_q <= listen_error_q | early | missing;
      end
    end
  end

  // Stage S2 bundle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_locked_s2       <= 1'b0;
      trk_pos_s2          <= 9'd0;
      trk_line_start_s2   <= 1'b0;
      trk_first_s2        <= 1'b0;
      trk_frame_start_s2  <= 1'b0;
      trk_err_s2          <= 1'b0;
      trk_bank_rd_s2      <= 1'b0;
      trk_rd_primed_s2    <= 1'b0;
      trk_bist_s2         <= 1'b0;
      trk_lst_close_s2    <= 1'b0;
      trk_lst_complete_s2 <= 1'b0;
      trk_frame_count_s2  <= 8'd0;
    end else begin
      trk_locked_s2       <= locked_s1;
      trk_line_start_s2   <= line_start;
      trk_first_s2        <= first;
      trk_frame_start_s2  <= frame_start;
      trk_err_s2          <= early | missing;
      trk_bank_rd_s2      <= bank_s1;
      trk_rd_primed_s2    <= rd_primed_s1;
      trk_bist_s2         <= bist_s1;
      trk_lst_close_s2    <= listen_close;
      trk_lst_complete_s2 <= listen_close & listen_complete;
      trk_frame_count_s2  <= trk_frame_count_s2 + {7'd0, frame_start};
      if (locked_s1) begin
        trk_pos_s2 <= position_s1;
      end
    end
  end

  // Line-sync error counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_early   <= 16'd0;
      line_missing <= 16'd0;
    end else begin
      if (early && (line_early != 16'hffff)) begin
        line_early <= line_early + 16'd1;
      end
      if (missing && (line_missing != 16'hffff)) begin
        line_missing <= line_missing + 16'd1;
      end
    end
  end

  assign primed = primed_q;
  assign locked = trk_locked_s2;

endmodule
