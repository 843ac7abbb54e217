// ----------------------------------------------------------------
// tfe_top.sv   Deyang-TFE touch front end, top level
// ----------------------------------------------------------------

module tfe_top #(
  parameter int LISTEN_MIXERS = 4
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // line sync
  input  logic        tcon_line,
  input  logic        tcon_frame,

  // sample ingress
  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  // result egress
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // excitation follow-up
  output logic [7:0]  exc_phase,
  output logic        exc_hop,

  // AXI4-Lite slave
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // memory BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
