# ------------------------------------------------------------------
# tfe_shift.sdc   Scan shift at 25 MHz
# ------------------------------------------------------------------

# ---------------- Clock
# The tester's clock drives both clock pins during shift.
create_clock -name clk_test -period 40.0 [get_ports {clk_core clk_cfg}]
set_clock_uncertainty -setup 0.19 [get_clocks clk_test]
set_clock_uncertainty -hold  0.05 [get_clocks clk_test]

# ---------------- Mode
# Test mode bypasses the reset synchronizers, and the scan enable holds
# every scan mux on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, and test mode
# takes them past the synchronizers, so they are static here.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

source constraints/tfe_environment.sdc

# ---------------- Scan ports
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_test]
set_input_delay  {*}$test_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$test_clock -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$test_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0.0  [get_ports {scan_out[*]}]

# ---------------- Functional ports
# The tester drives and strobes every other port with the timing of the
# scan ports.
set held_inputs [get_ports {
    tcon_line tcon_frame smp_valid smp_data[*] res_ready
    cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
    cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready
}]
set strobed_outputs [get_ports {
    res_valid res_data[*] exc_phase[*] exc_hop bist_done bist_fail
    cfg_awready cfg_wready cfg_bvalid cfg_bresp[*]
    cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]
}]
set_input_delay  {*}$test_clock -max 16.0 $held_inputs
set_input_delay  {*}$test_clock -min 0.0  $held_inputs
set_output_delay {*}$test_clock -max 16.0 $strobed_outputs
set_output_delay {*}$test_clock -min 0.0  $strobed_outputs
