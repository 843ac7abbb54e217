# ------------------------------------------------------------------
# tfe_func.sdc   Functional mode of release 1.2 with clk_cfg skew
# ------------------------------------------------------------------

source constraints/tfe_func.sdc
source constraints/lp/tfe_cfg_skew.sdc
