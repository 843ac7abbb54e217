# ------------------------------------------------------------------
# clock.tcl   Clock trees of clk_core and clk_cfg, and timing repair
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage place
set_dont_use $layout_dont_use

# Early clock of the template macros, bounded by the setup of their own
# inputs and by the fast-corner hold of their capture flops. It is not
# applied until placed timing asks for it.
# set template_clock_advance 0.0

# ---------------- Trees
# Leaves take at most 8 sinks, the fanout limit of the IHP library. The
# tool settings may add options of the tree builder, such as a skew bound.
set tree_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span {*}$tree_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------- clk_cfg delayed to the clk_core insertion
# The clk_cfg tree is small, so delay cells at its root bring its mean
# insertion up to that of clk_core, and the transfers between the two
# close hold without long buffer chains. Coarse cells go in while each
# brings the means closer, then fine ones.
set block   [ord::get_db_block]
set cfg_pin [$block findBTerm clk_cfg]
lassign [box_um [$cfg_pin getBBox]] pin_x pin_y
set core_mean [mean_clock_arrival clk_core slow]
set cfg_mean  [mean_clock_arrival clk_cfg slow]
set delays {}

# The new cell is the one load left on the port's net.
proc delay_clk_cfg {cell} {
    global cfg_pin pin_x pin_y delays
    set index [llength $delays]
    insert_buffer -net [[$cfg_pin getNet] getName] -buffer_cell $cell \
        -buffer_name clk_cfg_delay_$index -net_name clk_cfg_delay_net_$index \
        -location [list [expr {$pin_x + 12 + 8 * $index}] $pin_y]
    lappend delays [[[lindex [[$cfg_pin getNet] getITerms] 0] getInst] getName]
    estimate_parasitics -placement
    mean_clock_arrival clk_cfg slow
}

foreach cell $cfg_delay_cells {
    while {[llength $delays] < $cfg_delay_limit && $cfg_mean < $core_mean} {
        set before $cfg_mean
        set cfg_mean [delay_clk_cfg $cell]
        if {$cfg_mean - $core_mean > $core_mean - $before} {
            remove_buffers [list [lindex $delays end]]
            set delays [lrange $delays 0 end-1]
            estimate_parasitics -placement
            set cfg_mean [mean_clock_arrival clk_cfg slow]
            break
        }
    }
}
puts [format "Clock: clk_cfg mean insertion %.3f ns against clk_core %.3f ns, %d delay cells at its root" \
    $cfg_mean $core_mean [llength $delays]]
detailed_placement

# ---------------- Insertion and skew
# Mean insertion over all register sinks, then the earliest and latest
# sink and the skew, one corner at a time.
set report [open $build/reports/clock_tree.txt w]
puts $report [format "%-10s %-6s %10s" clock corner "mean ns"]
foreach clock {clk_core clk_cfg} {
    foreach corner {slow fast} {
        puts $report [format "%-10s %-6s %10.3f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $report
sta::redirect_file_begin $build/reports/clock_latency.txt
foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -clocks [all_clocks] -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
sta::redirect_file_end

# ---------------- Timing repair
# The SDC is read again, so that the port budgets count from the mean
# clock arrival of the built tree.
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage cts
save_stage cts
