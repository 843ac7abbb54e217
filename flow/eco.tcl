# ------------------------------------------------------------------
# eco.tcl   Change on the final database, routed incrementally
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------- Edits
# The edit script names each net that it changes in eco_nets, so that
# their old wires can be taken away before the router runs.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(FLOW_ECO)
detailed_placement
global_route -end_incremental

foreach name $eco_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ---------------- Routing and fill
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement

report_stage eco
save_stage eco
