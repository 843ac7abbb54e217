# ------------------------------------------------------------------
# c15_flow.sdc   Flow constraints of trial C15 of run r12
# ------------------------------------------------------------------

# Release 1.2's flow constraints, with the shift strobe's stand-in taken
# back in full: the common file's 0.0 ns against clk_core is taken away
# before +0.215 ns is set, since with -add_delay the timer keeps both
# delays and checks the worse, which leaves the early allowance in the
# check (review row L8).
source constraints/lp/tfe_flow.sdc
unset_output_delay -min -clock clk_core $axi_outputs
set_output_delay {*}$core_clock -min $cfg_early -add_delay $axi_outputs
