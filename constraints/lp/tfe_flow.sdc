# ------------------------------------------------------------------
# tfe_flow.sdc   Layout constraints of release 1.2 with clk_cfg skew
# ------------------------------------------------------------------

source constraints/tfe_flow.sdc
source constraints/lp/tfe_cfg_skew.sdc

# ---------------- Shift mode: AXI4-Lite outputs
# The hold of these outputs against clk_core stands in for the tester's
# strobe in shift mode, where one clock drives both pins and no pin skew
# exists. Its check would carry the early clk_cfg allowance, which is
# taken back here.
set_output_delay {*}$core_clock -min [expr {-$cfg_early}] -add_delay $axi_outputs
