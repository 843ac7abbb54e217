# ------------------------------------------------------------------
# tfe_mission.sdc   Clocks and port budgets of the func and bist modes
# ------------------------------------------------------------------

# ---------------- Clocks
# clk_cfg is clk_core divided by two in the chip's clock generator, with
# rising edges aligned at the pins. Both are defined at their pins with
# the same zero phase, so every transfer between them is timed as
# synchronous. The timer has no path between the two pins that a
# generated clock could follow.
create_clock -name clk_core -period 6.25 [get_ports clk_core]
create_clock -name clk_cfg  -period 12.5 -waveform {0 6.25} [get_ports clk_cfg]

set_clock_uncertainty -setup 0.19  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05  [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.05  [get_clocks clk_cfg]

source constraints/tfe_environment.sdc

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock  [at_mean_arrival clk_cfg]

# ---------------- clk_core: line sync
set line_sync [get_ports {tcon_line tcon_frame}]
set_input_delay {*}$core_clock -max 2.8 $line_sync
set_input_delay {*}$core_clock -min 0.0 $line_sync

# ---------------- clk_core: sample ingress
set ingress [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -max 2.5 $ingress
set_input_delay {*}$core_clock -min 0.0 $ingress

# ---------------- clk_core: result egress
set_input_delay  {*}$core_clock -max 3.1 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports res_ready]
set egress [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 3.1 $egress
set_output_delay {*}$core_clock -min 0.0 $egress

# ---------------- clk_core: excitation follow-up
set excitation [get_ports {exc_phase[*] exc_hop}]
set_output_delay {*}$core_clock -max 3.1 $excitation
set_output_delay {*}$core_clock -min 0.0 $excitation

# ---------------- clk_core: memory BIST status
# bist_done and bist_fail hold until the next start, and are timed on
# clk_core like the other outputs of its domain.
set bist_status [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_clock -max 3.1 $bist_status
set_output_delay {*}$core_clock -min 0.0 $bist_status

# ---------------- clk_core: scan ports
# The scan ports carry no function in these modes, where the scan enable
# holds 0. They keep the budget of the other clk_core ports.
set_input_delay  {*}$core_clock -max 3.1 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 3.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# ---------------- clk_cfg: AXI4-Lite slave
set axi_inputs [get_ports {
    cfg_awvalid cfg_awaddr[*]
    cfg_wvalid cfg_wdata[*] cfg_wstrb[*]
    cfg_bready
    cfg_arvalid cfg_araddr[*]
    cfg_rready
}]
set axi_outputs [get_ports {
    cfg_awready
    cfg_wready
    cfg_bvalid cfg_bresp[*]
    cfg_arready
    cfg_rvalid cfg_rdata[*] cfg_rresp[*]
}]
set_input_delay  {*}$cfg_clock -max 5.6 $axi_inputs
set_input_delay  {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 5.6 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs
