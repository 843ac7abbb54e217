# ------------------------------------------------------------------
# tfe.modes.toml   Modes of releases 1.0 and 1.1
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tfe_bist.sdc"]
