// ----------------------------------------------------------------
// scan_shift_tb.sv   Shift through every scan chain of the netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real TEST_PERIOD_NS = 40.0;
  localparam int  PATTERN_BITS   = SCAN_LONGEST + 64;

  logic        clk_test = 1'b0;
  logic        clk_core;
  logic        clk_cfg;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        tcon_line = 1'b0;
  logic        tcon_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [7:0]  exc_phase;
  logic        exc_hop;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [PATTERN_BITS-1:0] pattern [SCAN_CHAINS];
  int                      checked [SCAN_CHAINS];
  int                      wrong [SCAN_CHAINS];
  int                      first_wrong [SCAN_CHAINS];
  int                      failed_chains = 0;

  tfe_top dut (.*);

  // Tester clock on both clock pins
  assign clk_core = clk_test;
  assign clk_cfg  = clk_test;

  always #(TEST_PERIOD_NS / 2.0) clk_test = ~clk_test;

  // Pseudo-random bits, a different sequence in each chain
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int position = 0; position < PATTERN_BITS; position++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][position] = state[31];
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
  endfunction

  // After shift edge number edge_index, the last flop of a chain of
  // length L holds the bit that entered at edge edge_index - L + 1.
  task automatic check_outputs(input int edge_index);
    int position;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      position = edge_index - SCAN_LENGTH[chain] + 1;
      if (position >= 0 && position < PATTERN_BITS) begin
        checked[chain]++;
        if (scan_out[chain] !== pattern[chain][position]) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0)
            first_wrong[chain] = position;
        end
      end
    end
  endtask

  task automatic drive_inputs(input int edge_index);
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
  endtask

  initial begin
    if (SCAN_CHAINS != $bits(scan_in)) begin
      $display("SCAN FAIL: the report lists %0d chains, the block has %0d scan inputs", SCAN_CHAINS, $bits(scan_in));
      $fatal(1);
    end
    make_patterns();

    // Reset in test mode
    // The reset pins reach the flops directly in test mode, and the
    // tester holds them high for the whole shift.
    repeat (8) @(negedge clk_test);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(negedge clk_test);

    // Shift
    for (int edge_index = 0; edge_index <= SCAN_LONGEST + PATTERN_BITS - 1; edge_index++) begin
      @(negedge clk_test);
      if (edge_index > 0)
        check_outputs(edge_index - 1);
      drive_inputs(edge_index);
    end

    // Results by chain
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("SCAN PASS chain %0d: %0d flops on %s, %0d bits", chain, SCAN_LENGTH[chain], SCAN_CLOCK[chain],
                 checked[chain]);
      end
      else begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at bit %0d", chain, wrong[chain], checked[chain],
                 first_wrong[chain]);
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS, %0d chains of up to %0d flops", SCAN_CHAINS, SCAN_LONGEST);
      $finish;
    end
    else begin
      $display("SCAN FAIL, %0d of %0d chains", failed_chains, SCAN_CHAINS);
      $fatal(1);
    end
  end

endmodule
