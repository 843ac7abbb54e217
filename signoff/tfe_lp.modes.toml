# ------------------------------------------------------------------
# tfe_lp.modes.toml   Modes of release 1.2 with the clk_cfg skew
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lp/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/lp/tfe_bist.sdc"]
