# ------------------------------------------------------------------
# tfe_flow.sdc   All modes at once for synthesis and layout
# ------------------------------------------------------------------

# Test mode, scan enable and the BIST enable are left free, so that the
# scan paths, the reset bypass and the BIST ports are repaired at the
# functional clock together with the functional paths.
source constraints/tfe_mission.sdc
