# ------------------------------------------------------------------
# c11.tcl   Trial C11 of run r12: C10 with smaller leaf drivers and
#           more vertical capacity at global route
# ------------------------------------------------------------------

# Built at commit 43b6045, before its settings became release 1.2's, with: make lp-finish LP_BUILD=build/lp-c11 LP_SETTINGS=flow/lp_trials/c11.tcl
# C10's settings. The 35 leaf drivers of clk_core ahead of the gates that
# are larger than a 2 times buffer are taken down in size at the clock
# stage within the tree's slew aim and 20 ps of arrival, for clock power
# (C10 read 61.797 mW at sign-off against the goal of 61.8). Metal4 keeps
# more of its tracks at global route: C10 left one track over the
# adjusted capacity on single vertical tile edges in the west strip, at
# 15 and 21 tracks, while its detailed routing ended clean. The placer
# does not read the adjustment, so the placement and the clock stage do
# not see it.
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
set clock_leaf_downsize 1
set clock_leaf_scope    ungated
set layer_adjustment {
    Metal2  0.45
    Metal3  0.25
    Metal4  0.05
    Metal5  0.15
}
