# ------------------------------------------------------------------
# tfe_cfg_skew.sdc   Pin skew allowance between clk_cfg and clk_core
# ------------------------------------------------------------------

# The integration datasheet lets a clk_cfg edge reach its pin up to 80 ps
# later or 215 ps earlier than the matching clk_core edge. Each transfer
# between the two clocks carries the skew that takes from its slack on
# top of its capture clock's own uncertainty, so the timer checks the
# allowance itself.
set cfg_late  0.080
set cfg_early 0.215

set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg]  -hold  [expr {0.05 + $cfg_late}]
set_clock_uncertainty -from [get_clocks clk_cfg]  -to [get_clocks clk_core] -setup [expr {0.19 + $cfg_late}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg]  -setup [expr {0.375 + $cfg_early}]
set_clock_uncertainty -from [get_clocks clk_cfg]  -to [get_clocks clk_core] -hold  [expr {0.05 + $cfg_early}]
