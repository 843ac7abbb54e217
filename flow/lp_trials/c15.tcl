# ------------------------------------------------------------------
# c15.tcl   Trial C15 of run r12: C14 with the shift strobe's stand-in
#           taken back in full
# ------------------------------------------------------------------

# Built with: make lp-finish LP_BUILD=build/lp-c15 LP_SETTINGS=flow/lp_trials/c15.tcl
# Release 1.2's settings, which are C14's, with the flow constraints of
# flow/lp_trials/c15_flow.sdc (the stage stamps do not cover that file).
# In C14 the common file's 0.0 ns stand-in stays beside the +0.215 ns
# that takes the early allowance back, and the timer checks the worse.
# Here the check keeps only the 50 ps hold uncertainty.
source flow/lp_settings.tcl
set flow_sdc flow/lp_trials/c15_flow.sdc
