# ------------------------------------------------------------------
# c13.tcl   Trial C13 of run r12: C10 with more Metal2 capacity at
#           global route
# ------------------------------------------------------------------

# Built at commit 43b6045, before its settings became release 1.2's, with: make lp-finish LP_BUILD=build/lp-c13 LP_SETTINGS=flow/lp_trials/c13.tcl
# C10's settings. C10's global route left 3 to 4 tile edges one track
# over the adjusted capacity of Metal2, in the west strip beside the
# cfg_wdata pins (x = 14 to 151 um, y = 604 to 907 um), while its
# detailed routing ended clean; C11's cut on Metal4 did not move them.
# Metal2 keeps 60% of its tracks at global route here, against 55%. The
# placer does not read the adjustment, so the placement and the clock
# stage are C10's.
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
set layer_adjustment {
    Metal2  0.40
    Metal3  0.25
    Metal4  0.1
    Metal5  0.15
}
