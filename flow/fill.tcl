# ------------------------------------------------------------------
# fill.tcl   Filler cells and the final database
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
load_stage route

# Fill cells alone: the decap cells break the Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# The extraction is read back for each corner, as the timer would
# otherwise annotate the first corner alone.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_stage final
save_stage final

# Netlist of the final layout for the own gate-level checks, without the
# fill cells, which carry no logic
write_verilog -remove_cells $fill_cells $build/final.v
