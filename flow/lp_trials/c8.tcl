# ------------------------------------------------------------------
# c8.tcl   Trial C8 of run r12: hold padded before routing to the routed margin only
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c8 LP_SETTINGS=flow/lp_trials/c8.tcl
# Hold is padded to 30 ps before routing, the routed repair's own aim.
source flow/lp_settings.tcl
set hold_margin 0.03
