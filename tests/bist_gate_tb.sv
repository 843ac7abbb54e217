// ----------------------------------------------------------------
// bist_gate_tb.sv   Memory BIST runs on the netlist, with forced faults
// ----------------------------------------------------------------

`timescale 1ns/1ps

// Read data bits held at a fixed value, one macro of each size
`define TEMPLATE_BIT  dut.\g_lane[5].u_lane.u_learner.u_bank1.u_macro .A_DOUT[9]
`define SPECTRUM_BIT  dut.\g_pair[2].u_spectrum.u_bank.u_macro .A_DOUT[41]

module bist_gate_tb;

  localparam real CORE_PERIOD_NS = 6.25;
  localparam int  BIST_CYCLES    = 2568;
  localparam int  START_LIMIT    = 6;

  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h038;
  localparam logic [31:0] ID_VALUE          = 32'h5446_4531;

  // BIST_FAIL bit 2l + b flags template bank b of lane l, and bit 16 + p store p
  localparam logic [31:0] TEMPLATE_FAIL_MAP = 32'h1 << (2 * 5 + 1);
  localparam logic [31:0] SPECTRUM_FAIL_MAP = 32'h1 << (16 + 2);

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

  int          cycle = 0;
  int          errors = 0;
  int          runs = 0;

  tfe_top dut (.*);

  // Clocks
  // clk_cfg rises with every second rising edge of clk_core. Both change
  // in one process, so that no flop of one domain sees the other's edge
  // a step late.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      cycle++;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  function automatic void fail(input string message);
    $display("BIST FAIL %s", message);
    errors++;
  endfunction

  // ---------------- Register reads
  // Inputs change and outputs are sampled at the falling edge of
  // clk_core that follows a clk_cfg edge.
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    logic accepted;
    cfg_araddr = address;
    cfg_arvalid = 1'b1;
    do begin
      accepted = cfg_arready;
      cfg_cycle();
      waited++;
    end while (!accepted && waited < 16);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid && waited < 16) begin
      cfg_cycle();
      waited++;
    end
    data = cfg_rdata;
    if (!accepted || !cfg_rvalid) begin
      fail($sformatf("read of 0x%03h got no response", address));
      data = 'x;
    end
    else if (cfg_rresp != 2'b00) begin
      fail($sformatf("read of 0x%03h answered with response %0d", address, cfg_rresp));
    end
    cfg_cycle();
  endtask

  // ---------------- BIST run from the pin
  // The run starts within START_LIMIT cycles of the rising edge of
  // bist_start and holds bist_done low for exactly BIST_CYCLES cycles.
  task automatic run_bist(input string name, input logic expect_fail, input logic [31:0] expect_map);
    int          edge_cycle;
    int          fall_cycle = -1;
    int          rise_cycle = -1;
    logic        done_before;
    logic [31:0] fail_map;

    @(negedge clk_core);
    done_before = bist_done;
    bist_start = 1'b1;
    edge_cycle = cycle;

    while (cycle - edge_cycle < BIST_CYCLES + START_LIMIT + 32) begin
      @(negedge clk_core);
      if (cycle - edge_cycle == 8)
        bist_start = 1'b0;
      if (done_before && fall_cycle < 0 && !bist_done)
        fall_cycle = cycle;
      if (fall_cycle >= 0 && bist_fail !== 1'b0 && rise_cycle < 0 && !bist_done)
        fail($sformatf("%s: bist_fail did not go low at the start", name));
      if ((fall_cycle >= 0 || !done_before) && bist_done === 1'b1) begin
        rise_cycle = cycle;
        break;
      end
    end
    runs++;

    if (rise_cycle < 0) begin
      fail($sformatf("%s: bist_done did not rise within %0d cycles of bist_start", name, cycle - edge_cycle));
      return;
    end
    if (fall_cycle >= 0) begin
      if (fall_cycle - edge_cycle > START_LIMIT)
        fail($sformatf("%s: BIST started %0d cycles after bist_start", name, fall_cycle - edge_cycle));
      if (rise_cycle - fall_cycle != BIST_CYCLES)
        fail($sformatf("%s: bist_done low for %0d cycles, expected %0d", name, rise_cycle - fall_cycle, BIST_CYCLES));
    end
    else if (rise_cycle - edge_cycle <= BIST_CYCLES || rise_cycle - edge_cycle > BIST_CYCLES + START_LIMIT) begin
      fail($sformatf("%s: bist_done rose %0d cycles after bist_start", name, rise_cycle - edge_cycle));
    end

    read_register(BIST_FAIL_ADDRESS, fail_map);
    if (bist_fail !== expect_fail || fail_map !== expect_map) begin
      fail($sformatf("%s: bist_fail %b and BIST_FAIL 0x%08h, expected %b and 0x%08h", name, bist_fail, fail_map,
                     expect_fail, expect_map));
    end
    else begin
      $display("BIST PASS %s: bist_fail %b, BIST_FAIL 0x%08h, done %0d cycles after bist_start", name, bist_fail,
               fail_map, rise_cycle - edge_cycle);
    end

    // bist_done and bist_fail hold until the next start
    repeat (16) @(negedge clk_core);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail)
      fail($sformatf("%s: bist_done %b and bist_fail %b did not hold", name, bist_done, bist_fail));
  endtask

  initial begin
    logic [31:0] id;

    // Reset
    // Both pins low together for 16 clk_core cycles, more than the 8
    // clk_core and 4 clk_cfg cycles that each domain needs.
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (16) @(negedge clk_core);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after reset", bist_done, bist_fail));

    read_register(ID_ADDRESS, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));

    // Runs without and with faults
    run_bist("no fault", 1'b0, 32'h0);

    force `TEMPLATE_BIT = 1'b0;
    run_bist("256x32 lane 5 bank 1 read bit 9 stuck at 0", 1'b1, TEMPLATE_FAIL_MAP);
    release `TEMPLATE_BIT;

    force `SPECTRUM_BIT = 1'b1;
    run_bist("256x64 store 2 read bit 41 stuck at 1", 1'b1, SPECTRUM_FAIL_MAP);
    release `SPECTRUM_BIT;

    run_bist("no fault after release", 1'b0, 32'h0);

    if (errors == 0) begin
      $display("BIST PASS, %0d runs", runs);
      $finish;
    end
    else begin
      $display("BIST FAIL, %0d errors in %0d runs", errors, runs);
      $fatal(1);
    end
  end

endmodule
