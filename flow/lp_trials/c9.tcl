# ------------------------------------------------------------------
# c9.tcl   Trial C9 of run r12: trials C4 and C5 together
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c9 LP_SETTINGS=flow/lp_trials/c9.tcl
# Hold padded to 50 ps before routing, and power recovery on the data
# path at the clock stage.
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
