# ------------------------------------------------------------------
# tfe_lp.toml   Sign-off configuration of release 1.2's layout
# ------------------------------------------------------------------

include  = ["signoff/tfe.limits.toml", "signoff/tfe.block.toml", "signoff/tfe_lp.modes.toml"]
name     = "tfe-lp"
design   = "build/tfe-eco/src/design.json"
patience = 3

[files]
synth = "build/tfe-eco/synth.v"
def   = "build/tfe-lp/final.def"
gds   = "build/tfe-lp/final.gds"

# ------------------------------------------------------------------
# Footprint of release 1.0
# ------------------------------------------------------------------

[frozen]
start  = "build/tfe/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of release 1.1's netlist with the same footprint: pins, pin order and outline stay, placement and routing are new"

# ------------------------------------------------------------------
# Clock network power
# ------------------------------------------------------------------

# 25% below release 1.0's 82.4 mW on the virus
[[goal]]
figure = "clock_power_mw"
max    = 61.8

# ------------------------------------------------------------------
# Faults of the bench
# ------------------------------------------------------------------

[[fault]]
patch = "eco/faults/decision_release_1_0.patch"
fails = "bench:run/test=steady"
