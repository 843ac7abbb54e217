// ----------------------------------------------------------------
// tfe_egress.sv   Result arbitration, queue and output register
// ----------------------------------------------------------------

module tfe_egress
  import tfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   gate_open,

  // lanes
  input  logic [LANES-1:0]       hdr_valid,
  input  logic [LANES-1:0][63:0] hdr_data,
  input  logic [LANES-1:0]       word_valid,
  input  logic [LANES-1:0][63:0] word_data,

  // south pins
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,

  // status
  output logic [31:0]            dropped_total
);

  localparam int DEPTH = 16;

  // ================================================================
  // Lane selection
  // ================================================================

  // The lowest reporting lane wins, separately for headers and words.
  logic        hdr_any;
  logic        word_any;
  logic [55:0] hdr_selected;
  logic [63:0] word_selected;
  logic [3:0]  hdr_count;
  logic [3:0]  word_count;

  always_comb begin
    hdr_any       = 1'b0;
    word_any      = 1'b0;
    hdr_selected  = '0;
    word_selected = '0;
    hdr_count     = '0;
    word_count    = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hdr_valid[l]) begin
        hdr_any      = 1'b1;
        hdr_selected = {hdr_data[l][63:47], hdr_data[l][38:0]};
      end
      if (word_valid[l]) begin
        word_any      = 1'b1;
        word_selected = word_data[l];
      end
      hdr_count  = hdr_count + 4'(hdr_valid[l]);
      word_count = word_count + 4'(word_valid[l]);
    end
  end

  // ================================================================
  // Transport stage
  // ================================================================

  // The lanes stand up to 2.6 mm from the queue, so the selection is
  // registered before admission. Every rule below applies one cycle later
  // to every lane alike, which keeps the order and the drop counts.
  logic        hdr_any_q;
  logic        word_any_q;
  logic [55:0] hdr_selected_q;
  logic [63:0] word_selected_q;
  logic [3:0]  hdr_count_q;
  logic [3:0]  word_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_any_q       <= 1'b0;
      word_any_q      <= 1'b0;
      hdr_selected_q  <= '0;
      word_selected_q <= '0;
      hdr_count_q     <= '0;
      word_count_q    <= '0;
    end else begin
      hdr_any_q       <= hdr_any;
      word_any_q      <= word_any;
      hdr_selected_q  <= hdr_selected;
      word_selected_q <= word_selected;
      hdr_count_q     <= hdr_count;
      word_count_q    <= word_count;
    end
  end

  // ================================================================
  // Admission
  // ================================================================

  logic [4:0]  count_q;
  logic [3:0]  write_ptr_q;
  logic [3:0]  read_ptr_q;
  logic [7:0]  drop_count_q;
  logic [31:0] dropped_q;

  logic        hdr_in;
  logic        word_in;
  logic [4:0]  drops;
  logic [3:0]  word_ptr;
  logic [3:0]  write_ptr_d;
  logic [63:0] hdr_word;

  // Space is judged by the occupancy at the start of the cycle. With one
  // place left the header is kept and the word dropped.
  assign hdr_in      = hdr_any_q & (count_q < 5'(DEPTH));
  assign word_in     = word_any_q & (count_q < (hdr_in ? 5'(DEPTH - 1) : 5'(DEPTH)));
  assign drops       = 5'(hdr_count_q) + 5'(word_count_q) - 5'(hdr_in) - 5'(word_in);
  assign word_ptr    = write_ptr_q + 4'(hdr_in);
  assign write_ptr_d = write_ptr_q + 4'(hdr_in) + 4'(word_in);

  assign hdr_word = {hdr_selected_q[55:39], drop_count_q, hdr_selected_q[38:0]};

  // ================================================================
  // Queue entries
  // ================================================================

  logic [DEPTH-1:0][63:0] entry;
  logic [DEPTH-1:0]       entry_clock_q;
  logic [DEPTH-1:0]       entry_clk;

  // Only the two places at the write pointer can be written in a cycle,
  // so only their clocks run. Every gate is open in reset, so that the
  // entries see the reset even when it gives no edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_clock_q <= '1;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_clock_q[i] <= (4'(i) == write_ptr_d) | (4'(i) == write_ptr_d + 4'd1) | gate_open;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_clock_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] value_q;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (hdr_in && (write_ptr_q == 4'(i))) begin
        value_q <= hdr_word;
      end else if (word_in && (word_ptr == 4'(i))) begin
        value_q <= word_selected_q;
      end
    end

    assign entry[i] = value_q;
  end

  // ================================================================
  // Output register
  // ================================================================

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        load;

  assign load = (count_q != 5'd0) & (!out_valid_q | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (load) begin
        out_valid_q <= 1'b1;
        out_data_q  <= entry[read_ptr_q];
        read_ptr_q  <= read_ptr_q + 4'd1;
      end else if (res_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign res_valid = out_valid_q;
  assign res_data  = out_data_q;

  // ================================================================
  // Occupancy and drop counts
  // ================================================================

  logic [8:0]  drop_sum;
  logic [32:0] dropped_sum;

  assign drop_sum    = (hdr_in ? 9'd0 : {1'b0, drop_count_q}) + 9'(drops);
  assign dropped_sum = {1'b0, dropped_q} + 33'(drops);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= '0;
      write_ptr_q  <= '0;
      drop_count_q <= '0;
      dropped_q    <= '0;
    end else begin
      count_q      <= count_q + 5'(hdr_in) + 5'(word_in) - 5'(load);
      write_ptr_q  <= write_ptr_d;
      drop_count_q <= drop_sum[8] ? 8'hff : drop_sum[7:0];
      dropped_q    <= dropped_sum[32] ? 32'hffff_ffff : dropped_sum[31:0];
    end
  end

  assign dropped_total = dropped_q;

endmodule
