# ------------------------------------------------------------------
# c10.tcl   Trial C10 of run r12: C9 with the clk_cfg balance and the
#           shift strobe's stand-in mended
# ------------------------------------------------------------------

# Built at commit 43b6045, before its settings became release 1.2's, with: make lp-finish LP_BUILD=build/lp-c10 LP_SETTINGS=flow/lp_trials/c10.tcl
# The settings of C9 (hold padded to 50 ps before routing, power recovery
# on the data path at the clock stage), on the flow whose clk_cfg balance
# keeps a coarse delay cell only while no corner turns late
# (flow/lp_setup.tcl), and whose stand-in for the shift strobe takes the
# early clk_cfg allowance back (review row L8).
source flow/lp_settings.tcl
set hold_margin   0.05
set recover_power 100
