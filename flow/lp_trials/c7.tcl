# ------------------------------------------------------------------
# c7.tcl   Trial C7 of run r12: wider spacing on the always-running tree
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c7 LP_SETTINGS=flow/lp_trials/c7.tcl
# Double spacing on the nets of the clk_core tree ahead of the gates,
# which switch in every workload cycle.
source flow/lp_settings.tcl
set clock_wire_spacing       *2
set clock_wire_spacing_scope ungated
