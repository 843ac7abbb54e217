# ------------------------------------------------------------------
# c4.tcl   Trial C4 of run r12: power recovery on the data path
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c4 LP_SETTINGS=flow/lp_trials/c4.tcl
# Cells on every path with setup slack over the margin may be made
# smaller at the clock stage.
source flow/lp_settings.tcl
set recover_power 100
