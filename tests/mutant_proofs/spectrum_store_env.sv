// ----------------------------------------------------------------
// spectrum_store_env.sv   Miter environment of a spectrum store
// ----------------------------------------------------------------

module spectrum_store_env;

  // One solver step a clock phase
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Core reset in functional mode
  // With test_mode low the core reset is the last flop of the reset
  // synchronizer on clk_core, the clock of the store, so it changes only
  // at a rising edge and stays low over at least one edge. At power-up
  // it is held low over the first edge, which the minimum reset length
  // (Deyang-TFE interface specification, section 3.2) covers.
  reg rst_n      = 1'b0;
  reg first_edge = 1'b1;

  (* anyseq *) wire rst_next;

  always @(posedge clk) begin
    rst_n      <= rst_next & !first_edge;
    first_edge <= 1'b0;
  end

  // scan_en is low outside scan shift, which is functional mode. Every
  // other input is left open and so takes any value in every step. The
  // read data of the macro is one of them, shared by both copies, and
  // the miter checks that both drive the same macro pins.
  miter u_miter (
    .in_clk     (clk),
    .in_rst_n   (rst_n),
    .in_scan_en (1'b0)
  );

endmodule
