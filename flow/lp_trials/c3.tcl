# ------------------------------------------------------------------
# c3.tcl   Trial C3 of run r12: local straps over C2's hot spots
# ------------------------------------------------------------------

# Built at commit 9f41eda, on the flow of layout C2, with: make lp-finish LP_BUILD=build/lp-c3 LP_SETTINGS=flow/lp_trials/c3.tcl
# The three hot spots of the released layout's own drop map at 1.25
# times the virus, as west, south, east and north edges in um.
source flow/lp_settings.tcl
set local_straps {
    N1   1350.0     0.0  1500.0   100.0
    N2   1050.0   950.0  1100.0  1000.0
    N3   1650.0   950.0  1800.0  1000.0
}
