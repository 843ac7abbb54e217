# ------------------------------------------------------------------
# tfe_environment.sdc   Port drivers, loads, derates, asynchronous inputs
# ------------------------------------------------------------------

# ---------------- Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {smp_valid smp_data[*] res_valid res_ready res_data[*]}]

# ---------------- On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------- Asynchronous inputs
# bist_start has no timing to any clock and enters a two-stage
# synchronizer on clk_core. Its wire to the first stage is bounded by one
# clk_core period, and it has no hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# rst_core_n is asserted at any time and released through the two-stage
# reset synchronizer of clk_core, which test mode bypasses to reach the
# flops directly. Its paths are bounded by one clk_core period, and
# removal is left to the synchronizer.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_cfg_n is treated like rst_core_n, within one clk_cfg period.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
