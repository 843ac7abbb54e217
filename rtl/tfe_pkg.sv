// ----------------------------------------------------------------
// tfe_pkg.sv   Sizes, register offsets and codes of Deyang-TFE
// ----------------------------------------------------------------

package tfe_pkg;

  // Sizes
  localparam int LANES      = 8;
  localparam int PAIRS      = 4;
  localparam int CANDIDATES = 24;
  localparam int HISTORY    = 10;
  localparam int ENTRIES    = HISTORY * CANDIDATES;
  localparam int MACROS     = 20;

  // Register word indices (byte offset / 4)
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_SENSE_LINES  = 10'h002;
  localparam logic [9:0] REG_LISTEN_LINES = 10'h003;
  localparam logic [9:0] REG_LEARN_SHIFT  = 10'h004;
  localparam logic [9:0] REG_HOP_MARGIN   = 10'h005;
  localparam logic [9:0] REG_SENSE_INIT   = 10'h006;
  localparam logic [9:0] REG_CAND_MASK    = 10'h007;
  localparam logic [9:0] REG_STATUS       = 10'h008;
  localparam logic [9:0] REG_PRIMED       = 10'h009;
  localparam logic [9:0] REG_LINE_EARLY   = 10'h00A;
  localparam logic [9:0] REG_LINE_MISSING = 10'h00B;
  localparam logic [9:0] REG_DROPPED      = 10'h00C;
  localparam logic [9:0] REG_HOP_COUNT    = 10'h00D;
  localparam logic [9:0] REG_BIST_FAIL    = 10'h00E;
  localparam logic [9:0] REG_SPEC_LANE    = 10'h00F;
  localparam logic [9:0] REG_BIST_CTRL    = 10'h010;
  localparam logic [9:0] REG_CAND_STEP    = 10'h040;
  localparam logic [9:0] REG_SPECTRUM     = 10'h100;

  // Register contents
  localparam logic [31:0] BLOCK_ID  = 32'h5446_4531;
  localparam int          STEP_UNIT = 13107;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Memory BIST run
  localparam int BIST_CYCLES = 2568;

endpackage
