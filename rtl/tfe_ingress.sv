// ----------------------------------------------------------------
// tfe_ingress.sv   Pin registers of the sample and line sync inputs
// ----------------------------------------------------------------

module tfe_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  input  logic        tcon_line,
  input  logic        tcon_frame,
  input  logic        bist_busy,

  // stage S1
  output logic        smp_valid_s1,
  output logic [95:0] smp_data_s1,
  output logic        line_s1,
  output logic        frame_s1,
  output logic        bist_s1
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_s1 <= 1'b0;
      smp_data_s1  <= '0;
      line_s1      <= 1'b0;
      frame_s1     <= 1'b0;
      bist_s1      <= 1'b0;
    end else begin
      smp_valid_s1 <= smp_valid;
      smp_data_s1  <= smp_data;
      line_s1      <= tcon_line;
      frame_s1     <= tcon_frame;
      bist_s1      <= bist_busy;
    end
  end

endmodule
