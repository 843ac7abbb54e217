# ------------------------------------------------------------------
# tfe_eco.toml   Sign-off configuration of release 1.1's ECO
# ------------------------------------------------------------------

include  = ["signoff/tfe.limits.toml", "signoff/tfe.block.toml", "signoff/tfe_eco.frozen.toml"]
name     = "tfe-eco"
design   = "build/tfe-eco/src/design.json"
patience = 3

[files]
synth = "build/tfe-eco/synth.v"
def   = "build/tfe-eco/final.def"
gds   = "build/tfe-eco/final.gds"
