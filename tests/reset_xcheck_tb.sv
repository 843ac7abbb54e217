// ----------------------------------------------------------------
// reset_xcheck_tb.sv   Four-state check of outputs after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        tcon_line = 1'b0;
  logic        tcon_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic [95:0] smp_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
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
  logic        cfg_bready = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int          errors = 0;
  int          words = 0;

  tfe_top dut (.*);

  // clocks, clk_cfg rising with every second clk_core edge
  always #3.125 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg <= ~clk_cfg;
  end

  task automatic check_controls(input string when);
    logic [9:0] controls;
    controls = {res_valid, cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, bist_done, bist_fail,
                exc_hop, ^exc_phase};
    if ($isunknown(controls)) begin
      $display("XCHECK FAIL %s: control outputs %b", when, controls);
      errors++;
    end
  endtask

  // samples and line sync, line of 512 cycles
  task automatic run_lines(input int lines);
    for (int line = 0; line < lines; line++) begin
      for (int position = 0; position < 512; position++) begin
        @(negedge clk_core);
        tcon_line = (position == 0);
        tcon_frame = (position == 0) && (line == 0);
        smp_valid = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          smp_data[12*lane +: 12] = 12'((position * 37 + lane * 101 + line * 7) % 4096);
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n && res_valid === 1'b1) begin
      words++;
      if ($isunknown(res_data)) begin
        $display("XCHECK FAIL result word %0d unknown: %h", words, res_data);
        errors++;
      end
    end
  end

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (8) @(posedge clk_core);
    check_controls("after reset");

    run_lines(12);
    check_controls("after 12 lines");

    if (words == 0) begin
      $display("XCHECK FAIL no result word left the block");
      errors++;
    end

    if (errors == 0) begin
      $display("XCHECK PASS, %0d result words, no control output unknown", words);
    end
    else begin
      $error("XCHECK FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
