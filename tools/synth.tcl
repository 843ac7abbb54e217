# ------------------------------------------------------------------
# synth.tcl   Synthesis of tfe_top for the slow corner
# ------------------------------------------------------------------

set netlist [lindex $argv 0]
set build   [file dirname $netlist]

set_thread_count $::env(FLOW_THREADS)

# Libraries
# The cell library comes first because it sets the units, the SRAM
# views follow.
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(FLOW_TECH_LEF)

# Cells kept out of the netlist
# Pads would serve as buffers. Scan twins enter with the scan swap in
# layout, so every register is mapped to a plain flop. Delay cells stay
# free for hold repair. The design has no latch, tri-state or bus keeper.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdfrbp*
    sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
}

# Register rules
# Registers keep their names and polarity, and constant or equal ones
# stay, so that every check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $::env(FLOW_TOP) -parameter LISTEN_MIXERS=$::env(LISTEN_MIXERS) {*}$::env(FLOW_RTL)
link_design

# Constraints
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Clock gates
# Instantiated gates stay, also where the RTL holds one open.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -stages $build/synth_stages
report_cell_usage
report_design_area
report_checks -path_count 5
write_netlist $netlist
