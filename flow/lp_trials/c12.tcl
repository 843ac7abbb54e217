# ------------------------------------------------------------------
# c12.tcl   Trial C12 of run r12: C11 with the leaves of the gated
#           trees in the downsizing
# ------------------------------------------------------------------

# Built at commit 43b6045, before its settings became release 1.2's, with: make lp-finish LP_BUILD=build/lp-c12 LP_SETTINGS=flow/lp_trials/c12.tcl
# C11's settings, with every leaf driver of clk_core and of the gated
# trees behind it taken down in size at the clock stage within the tree's
# slew aim and 20 ps of arrival. C11 took only 10 of its 35 leaves down.
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
set clock_leaf_downsize 1
set clock_leaf_scope    all
set layer_adjustment {
    Metal2  0.45
    Metal3  0.25
    Metal4  0.05
    Metal5  0.15
}
