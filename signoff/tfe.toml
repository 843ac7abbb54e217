# ------------------------------------------------------------------
# tfe.toml   Sign-off configuration of the tfe block
# ------------------------------------------------------------------

include  = ["signoff/tfe.limits.toml", "signoff/tfe.block.toml", "signoff/tfe.modes.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/tfe/synth.v"
def   = "build/tfe/final.def"
gds   = "build/tfe/final.gds"

# ------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/queue_count_no_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL"
