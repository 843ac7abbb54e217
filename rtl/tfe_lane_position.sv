// ----------------------------------------------------------------
// tfe_lane_position.sv   Lane copy of the line position and template read
// ----------------------------------------------------------------

module tfe_lane_position (
  input  logic       clk,
  input  logic       rst_n,

  // stage S1
  input  logic       line_s1,
  input  logic       bist_s1,

  // template read, latched by the macro at the end of S1
  output logic       read_enable,
  output logic       read_bank,
  output logic [7:0] read_address
);

  logic       locked_q;
  logic [8:0] position_q;
  logic       bank_q;
  logic [8:0] next_position;
  logic       line_start;
  logic       locked_s1;
  logic [8:0] position_s1;

  // Position of the sample at S1
  // The line sync pin register drives the macro inputs through this logic
  // with no register between, so that slot 0 reads the new bank.
  assign next_position = position_q + 9'd1;
  assign line_start    = line_s1 | (locked_q & (next_position == 9'd0));
  assign locked_s1     = locked_q | line_s1;
  assign position_s1   = line_s1 ? 9'd0 : next_position;

  // Read of the channel pair
  assign read_bank    = bank_q ^ line_start;
  assign read_enable  = locked_s1 & !position_s1[0] & !bist_s1;
  assign read_address = position_s1[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q   <= 1'b0;
      position_q <= 9'd0;
      bank_q     <= 1'b0;
    end else begin
      locked_q <= locked_s1;
      bank_q   <= read_bank;
      if (locked_s1) begin
        position_q <= position_s1;
      end
    end
  end

  // Bank swap latency
  bank_swap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !line_s1 || (read_bank != bank_q));

endmodule
