// ----------------------------------------------------------------
// hop_controller_env.sv   Miter environment of the hop controller
// ----------------------------------------------------------------

module hop_controller_env;

  // One solver step a clock phase
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Reset in the first step, then free at any time
  // The reset may also rise or fall between two edges, as the reset pin
  // does in test mode.
  reg started = 1'b0;

  (* anyseq *) wire rst_free;
  wire rst_n = started & rst_free;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // Every other input is left open and so takes any value in every step,
  // scan_en included.
  wire [4:0] base_q;

  miter u_miter (
    .in_clk      (clk),
    .in_rst_n    (rst_n),
    .gold_base_q (base_q)
  );

  // Schedule base invariant
  always @* begin
    assert (base_q < 5'd24);
  end

endmodule
