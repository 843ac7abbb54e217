// ----------------------------------------------------------------
// power.vlt   Trace settings of the netlist power runs
// ----------------------------------------------------------------

`verilator_config

// The power reader takes one top scope in an activity file, and a traced
// package would add a second one beside the bench.
tracing_off -file "*tfe_model.sv"
