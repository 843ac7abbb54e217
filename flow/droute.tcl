# ------------------------------------------------------------------
# droute.tcl   Detailed route
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
load_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/droute_drc.rpt -verbose 1

check_antennas -report_file $build/reports/antennas.rpt
save_stage route
