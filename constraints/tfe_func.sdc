# ------------------------------------------------------------------
# tfe_func.sdc   Functional mode at 160 MHz
# ------------------------------------------------------------------

# ---------------- Mode
# Scan and test mode are off: the scan muxes pass functional data and
# the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable register holds 0, so every macro runs from its
# functional ports.
set_case_analysis 0 [get_pins u_mbist?bist_en_q*/Q]

source constraints/tfe_mission.sdc
