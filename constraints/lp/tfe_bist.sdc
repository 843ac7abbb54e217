# ------------------------------------------------------------------
# tfe_bist.sdc   BIST mode of release 1.2 with clk_cfg skew
# ------------------------------------------------------------------

source constraints/tfe_bist.sdc
source constraints/lp/tfe_cfg_skew.sdc
