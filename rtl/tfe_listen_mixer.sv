// ----------------------------------------------------------------
// tfe_listen_mixer.sv   Listen mixer of one candidate in one lane
// ----------------------------------------------------------------

module tfe_listen_mixer (
  input  logic               clk,
  input  logic               accumulate_clk,
  input  logic               result_clk,
  input  logic               rst_n,

  // listen oscillator
  input  logic signed [9:0]  sine_s4,
  input  logic signed [9:0]  cosine_s4,

  // residual and listen close
  input  logic signed [12:0] residual_s5,
  input  logic               close_s6,

  // sums of the last closed window
  output logic signed [35:0] mix_i,
  output logic signed [35:0] mix_q
);

  logic signed [9:0]  sine_s5;
  logic signed [9:0]  cosine_s5;
  logic signed [21:0] product_i_s6;
  logic signed [21:0] product_q_s6;
  logic signed [35:0] sum_i_q;
  logic signed [35:0] sum_q_q;

  // Oscillator transport
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_s5   <= '0;
      cosine_s5 <= '0;
    end else begin
      sine_s5   <= sine_s4;
      cosine_s5 <= cosine_s4;
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_s6 <= '0;
      product_q_s6 <= '0;
    end else begin
      product_i_s6 <= 22'(residual_s5 * cosine_s5);
      product_q_s6 <= 22'(residual_s5 * sine_s5);
    end
  end

  // Accumulation
  // The closing sample's product starts the sums of the new window.
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      sum_i_q <= (close_s6 ? 36'sd0 : sum_i_q) + 36'(product_i_s6);
      sum_q_q <= (close_s6 ? 36'sd0 : sum_q_q) + 36'(product_q_s6);
    end
  end

  // Window result
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else if (close_s6) begin
      mix_i <= sum_i_q;
      mix_q <= sum_q_q;
    end
  end

endmodule
