# ------------------------------------------------------------------
# tfe_eco.toml   Sign-off configuration of release 1.1's ECO
# ------------------------------------------------------------------

include  = ["signoff/tfe.limits.toml", "signoff/tfe.block.toml", "signoff/tfe.modes.toml", "signoff/tfe_eco.frozen.toml"]
name     = "tfe-eco"
design   = "build/tfe-eco/src/design.json"
patience = 3

[files]
synth = "build/tfe-eco/synth.v"
def   = "build/tfe-eco/final.def"
gds   = "build/tfe-eco/final.gds"

# ------------------------------------------------------------------
# Faults of the ECO's bench
# ------------------------------------------------------------------

# Release 1.0's decision in the ECO's copy must fail the steady run, which
# holds HOP_MARGIN 3, 2 and 1 under equal noise on full histories.
[[fault]]
patch = "eco/faults/decision_release_1_0.patch"
fails = "bench:run/test=steady"
