// ----------------------------------------------------------------
// tfe_sync.sv   Two-stage synchronizer for one asynchronous bit
// ----------------------------------------------------------------

module tfe_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], async_in};
    end
  end

  assign sync_out = stage_q[1];

endmodule
