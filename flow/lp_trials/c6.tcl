# ------------------------------------------------------------------
# c6.tcl   Trial C6 of run r12: a looser skew bound of the tree
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c6 LP_SETTINGS=flow/lp_trials/c6.tcl \
#     LP_CTS_OPTIONS="-max_skew 0.2 -max_slew 0.18"
# The settings are the released ones; the tree options on the command
# line raise the skew bound from 0.15 to 0.2 ns.
source flow/lp_settings.tcl
