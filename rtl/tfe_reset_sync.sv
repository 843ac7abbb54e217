// ----------------------------------------------------------------
// tfe_reset_sync.sv   Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------

module tfe_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage_q;

  // Both edges of the pin pass through the two stages, so these flops
  // take no reset of their own.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_async_n};
  end

  // Scan bypass
  assign rst_n = test_mode ? rst_async_n : stage_q[1];

endmodule
