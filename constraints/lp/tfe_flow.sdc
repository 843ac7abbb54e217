# ------------------------------------------------------------------
# tfe_flow.sdc   Layout constraints of release 1.2 with clk_cfg skew
# ------------------------------------------------------------------

source constraints/tfe_flow.sdc
source constraints/lp/tfe_cfg_skew.sdc

# ---------------- Shift mode: AXI4-Lite outputs
# The hold of these outputs against clk_core stands in for the tester's
# strobe in shift mode, where one clock drives both pins and no pin skew
# exists. Its check would carry the early clk_cfg allowance in the
# clk_cfg to clk_core hold uncertainty, which a minimum output delay of
# the same size takes back: the check's required time falls by the
# minimum output delay. This replaces the stand-in's delay of 0.0 from
# the common file, since both name the same clock and edge.
set_output_delay {*}$core_clock -min $cfg_early -add_delay $axi_outputs
