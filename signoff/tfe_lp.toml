# ------------------------------------------------------------------
# tfe_lp.toml   Sign-off configuration of release 1.3
# ------------------------------------------------------------------

include  = ["signoff/tfe.limits.toml", "signoff/tfe.block.toml", "signoff/tfe_lp.modes.toml"]
name     = "tfe-lp"
design   = "build/tfe-lp/src/design.json"
patience = 3

[files]
synth = "build/tfe-lp/synth.v"
def   = "build/tfe-lp/final.def"
gds   = "build/tfe-lp/final.gds"

# ------------------------------------------------------------------
# Footprint of release 1.0
# ------------------------------------------------------------------

[frozen]
start  = "build/tfe/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout with release 1.0's footprint: pins, pin order and outline stay, netlist, placement and routing are new"

# ------------------------------------------------------------------
# Own rules
# ------------------------------------------------------------------

# The kit's rule TM2.bR between two lines wider than 5 um as well, which
# the kit's deck leaves out
[decks]
own = ["rules/topmetal2.drc"]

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

# Release 1.0's decision in release 1.3's copy must fail the steady run,
# which holds HOP_MARGIN 3, 2 and 1 under equal noise on full histories.
[[fault]]
patch = "eco/faults/decision_release_1_0_lp.patch"
fails = "bench:run/test=steady"
