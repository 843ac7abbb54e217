// ----------------------------------------------------------------
// tfe_mbist.sv   March C- sequencer for all SRAM macros
// ----------------------------------------------------------------

module tfe_mbist
  import tfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // start
  input  logic              bist_start,
  input  logic              bist_request,

  // collars
  input  logic [MACROS-1:0] macro_fail,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_cmp,
  output logic              bist_exp,
  output logic              bist_clear,

  // status
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_fail
);

  localparam int LAST_CYCLE = BIST_CYCLES - 1;

  // ================================================================
  // Start
  // ================================================================

  logic       pin_sync;
  logic       pin_prev_q;
  logic [1:0] settle_q;
  logic       pin_rise;
  logic       start;

  tfe_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bist_start),
    .sync_out (pin_sync)
  );

  // The synchronizer reads low for two cycles after reset, so the
  // previous value is held high until real samples arrive. A pin held
  // high through a reset then starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q   <= 2'b00;
      pin_prev_q <= 1'b1;
    end else begin
      settle_q   <= {settle_q[0], 1'b1};
      pin_prev_q <= pin_sync | !settle_q[1];
    end
  end

  assign pin_rise = pin_sync & !pin_prev_q;

  // ================================================================
  // Run counter
  // ================================================================

  logic        busy_q;
  logic [11:0] cycle_q;
  logic        finish;
  logic        run_next;
  logic [11:0] cycle_next;

  assign start      = (bist_request | pin_rise) & !busy_q;
  assign finish     = busy_q & (cycle_q == 12'(LAST_CYCLE));
  assign run_next   = start | (busy_q & !finish);
  assign cycle_next = start ? 12'd0 : cycle_q + 12'd1;

  // ================================================================
  // March C- decode of the next cycle
  // ================================================================

  // The 2560 operations fill cycles 4 to 2563 of the run. They are w0
  // up, then four elements of a read and a write per address (r0 w1 up,
  // r1 w0 up, r0 w1 down, r1 w0 down), then r0 up.
  logic [11:0] op_index;
  logic [10:0] pair_index;
  logic        op_next;
  logic        en_next;
  logic        write_next;
  logic        value_next;
  logic [7:0]  addr_next;

  assign op_index   = cycle_next - 12'd4;
  assign pair_index = 11'(op_index - 12'd256);
  assign en_next    = run_next & (cycle_next >= 12'd2) & (cycle_next <= 12'd2564);
  assign op_next    = run_next & (cycle_next >= 12'd4) & (cycle_next <= 12'd2563);

  always_comb begin
    if (op_index < 12'd256) begin
      write_next = 1'b1;
      value_next = 1'b0;
      addr_next  = op_index[7:0];
    end else if (op_index < 12'd2304) begin
      write_next = pair_index[0];
      value_next = pair_index[9] ^ pair_index[0];
      addr_next  = pair_index[10] ? ~pair_index[8:1] : pair_index[8:1];
    end else begin
      write_next = 1'b0;
      value_next = 1'b0;
      addr_next  = op_index[7:0];
    end
  end

  // ================================================================
  // Registered collar controls
  // ================================================================

  // bist_en_q is held by case analysis in the constraints, so it keeps
  // its name and drives every macro's BIST enable.
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       read_d1_q;
  logic       expect_d1_q;
  logic       bist_cmp_q;
  logic       bist_exp_q;
  logic       bist_clear_q;
  logic       done_q;
  logic       fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      cycle_q      <= '0;
      bist_en_q    <= 1'b0;
      bist_men_q   <= 1'b0;
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_addr_q  <= '0;
      bist_data_q  <= 1'b0;
      read_d1_q    <= 1'b0;
      expect_d1_q  <= 1'b0;
      bist_cmp_q   <= 1'b0;
      bist_exp_q   <= 1'b0;
      bist_clear_q <= 1'b0;
      done_q       <= 1'b0;
      fail_q       <= 1'b0;
    end else begin
      busy_q       <= run_next;
      cycle_q      <= run_next ? cycle_next : 12'd0;
      bist_en_q    <= en_next;
      bist_men_q   <= op_next;
      bist_wen_q   <= op_next & write_next;
      bist_ren_q   <= op_next & !write_next;
      bist_addr_q  <= op_next ? addr_next : 8'd0;
      bist_data_q  <= op_next & value_next;
      bist_clear_q <= start;

      // Compare two cycles after each read, with the value the read
      // expects carried on the data line
      read_d1_q   <= bist_ren_q;
      expect_d1_q <= bist_data_q;
      bist_cmp_q  <= read_d1_q;
      bist_exp_q  <= expect_d1_q;

      if (start) begin
        done_q <= 1'b0;
        fail_q <= 1'b0;
      end else if (finish) begin
        done_q <= 1'b1;
        fail_q <= |macro_fail;
      end
    end
  end

  assign bist_en    = bist_en_q;
  assign bist_men   = bist_men_q;
  assign bist_wen   = bist_wen_q;
  assign bist_ren   = bist_ren_q;
  assign bist_addr  = bist_addr_q;
  assign bist_data  = bist_data_q;
  assign bist_cmp   = bist_cmp_q;
  assign bist_exp   = bist_exp_q;
  assign bist_clear = bist_clear_q;
  assign bist_busy  = busy_q;
  assign bist_done  = done_q;
  assign bist_fail  = fail_q;

endmodule
