# ------------------------------------------------------------------
# tfe_bist.sdc   Memory BIST at 160 MHz
# ------------------------------------------------------------------

# ---------------- Mode
# Scan and test mode are off while BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable register holds 1 for the whole run, so every macro
# takes the BIST ports of its collar.
set_case_analysis 1 [get_pins u_mbist?bist_en_q*/Q]

source constraints/tfe_mission.sdc
