// ----------------------------------------------------------------
// tfe_template_learner.sv   Display noise templates of one lane
// ----------------------------------------------------------------

module tfe_template_learner (
  input  logic        clk,
  input  logic        rst_n,

  // template read at S1
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_address,

  // sample at S3
  input  logic [11:0] sample_s3,
  input  logic        valid_s3,
  input  logic        locked_s3,
  input  logic [8:0]  position_s3,
  input  logic        bank_s3,
  input  logic        primed_s3,
  input  logic        bist_s3,
  input  logic [2:0]  learn_shift,
  output logic [15:0] template_s3,

  // memory BIST
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  logic [31:0]        word0;
  logic [31:0]        word1;
  logic [31:0]        word;
  logic signed [16:0] difference;
  logic signed [16:0] difference_s4;
  logic [15:0]        template_s4;
  logic               learn_s4;
  logic               primed_s4;
  logic [2:0]         shift_s4;
  logic               odd_s4;
  logic [7:0]         address_s4;
  logic               bank_s4;
  logic               bist_s4;
  logic [15:0]        step;
  logic [15:0]        updated;
  logic [15:0]        previous_q;
  logic               previous_bist_q;
  logic               write_valid_q;
  logic               write_bank_q;
  logic [7:0]         write_address_q;
  logic [31:0]        write_data_q;
  logic               write_blocked;
  logic               write_hold;
  logic               write_go;
  logic [1:0]         read;
  logic [1:0]         write;

  // Template of the sample at S3
  assign word        = bank_s3 ? word1 : word0;
  assign template_s3 = !primed_s3 ? 16'd0 : (position_s3[0] ? word[31:16] : word[15:0]);

  // Update, first stage
  assign difference = $signed({sample_s3[11], sample_s3, 4'd0}) - $signed({template_s3[15], template_s3});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_s4 <= '0;
      template_s4   <= 16'd0;
      learn_s4      <= 1'b0;
      primed_s4     <= 1'b0;
      shift_s4      <= 3'd0;
      odd_s4        <= 1'b0;
      address_s4    <= 8'd0;
      bank_s4       <= 1'b0;
      bist_s4       <= 1'b0;
    end else begin
      difference_s4 <= difference;
      template_s4   <= template_s3;
      learn_s4      <= valid_s3 & locked_s3;
      primed_s4     <= primed_s3;
      shift_s4      <= learn_shift;
      odd_s4        <= locked_s3 & position_s3[0];
      address_s4    <= position_s3[8:1];
      bank_s4       <= !bank_s3;
      bist_s4       <= bist_s3;
    end
  end

  // Update, second stage
  // An unprimed bank reads as zero, and the sample itself becomes the
  // template, so the difference is taken whole.
  assign step    = primed_s4 ? 16'(difference_s4 >>> ({1'b0, shift_s4} + 4'd1)) : 16'(difference_s4);
  assign updated = template_s4 + (learn_s4 ? step : 16'd0);

  // Pair write-back
  // The odd channel always follows its even partner by one cycle, so the
  // even template is simply the previous update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q      <= 16'd0;
      previous_bist_q <= 1'b0;
    end else begin
      previous_q      <= updated;
      previous_bist_q <= bist_s4;
    end
  end

  // A read meeting the write on one bank wins, and the write register
  // holds the write for the next cycle. Consecutive reads always go to
  // different banks, so a write is never held twice.
  assign write_blocked = write_valid_q & read_enable & (read_bank == write_bank_q);
  assign write_hold    = write_blocked & !bist_busy;
  assign write_go      = write_valid_q & !write_blocked & !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q   <= 1'b0;
      write_bank_q    <= 1'b0;
      write_address_q <= 8'd0;
      write_data_q    <= 32'd0;
    end else if (odd_s4) begin
      write_valid_q   <= !bist_s4 & !previous_bist_q;
      write_bank_q    <= bank_s4;
      write_address_q <= address_s4;
      write_data_q    <= {updated, previous_q};
    end else begin
      write_valid_q   <= write_hold;
    end
  end

  // Bank access
  assign read[0]  = read_enable & !read_bank;
  assign read[1]  = read_enable & read_bank;
  assign write[0] = write_go & !write_bank_q;
  assign write[1] = write_go & write_bank_q;

  tfe_sram_256x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (read[0] | write[0]),
    .wen        (write[0]),
    .ren        (read[0]),
    .addr       (read[0] ? read_address : write_address_q),
    .din        (write_data_q),
    .dout_q     (word0),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  tfe_sram_256x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .men        (read[1] | write[1]),
    .wen        (write[1]),
    .ren        (read[1]),
    .addr       (read[1] ? read_address : write_address_q),
    .din        (write_data_q),
    .dout_q     (word1),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  // Template read latency
  // The even sample of a pair uses at S3 the word read two edges earlier.
  read_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(locked_s3 && !position_s3[0] && !bist_s3) ||
      ($past(read_enable, 2) && ($past(read_bank, 2) == bank_s3) && ($past(read_address, 2) == position_s3[8:1])));

  // Write holding
  hold_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !$past(write_hold) || !write_blocked);
  hold_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_hold && odd_s4));

endmodule
