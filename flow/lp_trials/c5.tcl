# ------------------------------------------------------------------
# c5.tcl   Trial C5 of run r12: less hold padding on estimated wires
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c5 LP_SETTINGS=flow/lp_trials/c5.tcl
# Hold is padded to 50 ps before routing instead of 100 ps; the routed
# repair still aims at 30 ps.
source flow/lp_settings.tcl
set hold_margin 0.05
