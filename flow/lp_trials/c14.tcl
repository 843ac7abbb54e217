# ------------------------------------------------------------------
# c14.tcl   Trial C14 of run r12: C13 with smaller leaf drivers on the
#           routed wires
# ------------------------------------------------------------------

# Built at commit 43b6045, before its settings became release 1.2's, with: make lp-finish LP_BUILD=build/lp-c14 LP_SETTINGS=flow/lp_trials/c14.tcl
# C13's settings (C10's with Metal2 keeping 60% of its tracks at global
# route). C13 read 65.38 mW of clock power on its own extraction, which
# the calibration puts at the goal of 61.8 mW. The leaf drivers are taken
# down in size in the first round of the routed repair (flow/lp_eco.tcl),
# where C12's change at the clock stage lost its gain to the repair on
# estimated wires.
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
set layer_adjustment {
    Metal2  0.40
    Metal3  0.25
    Metal4  0.1
    Metal5  0.15
}
set clock_leaf_eco 1
