# ------------------------------------------------------------------
# lp_setup.tcl   Low-power layout's procedures over the common ones
# ------------------------------------------------------------------

# Read after flow/setup.tcl in every stage of the low-power layout, so
# that its procedures of the same name are replaced here and not in
# release 1.0's file.

# ---------------- Congestion reports
# A global route keeps the congestion markers of the routes before it and
# writes them into its own report as well (the router warns of it), so
# the routed repair's last round reported an edge that only its first
# round had left over (run r13, layout D3). Each route that writes a
# report starts without markers.
if {[info commands flow_global_route] eq ""} {
    rename global_route flow_global_route
}
proc global_route {args} {
    if {"-congestion_report_file" in $args} {
        set category [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            odb::dbMarkerCategory_destroy $category
        }
    }
    uplevel 1 [list flow_global_route {*}$args]
}

# ---------------- clk_cfg insertion
# As release 1.0's balance, delay cells at the clk_cfg root bring its mean
# insertion to that of clk_core, coarse cells first, and a cell stays
# while it brings the worse of the two corners' offsets closer to zero.
# A cell can only add delay, so a cell of any kind but the last (finest)
# also stays only while it leaves both corners early or on time: a coarse
# cell that made one corner late left release 1.2's first layouts about
# 0.21 ns late at the slow corner with no finer cell able to take it back
# (run r12). UPDATE brings the parasitics up to date after a change.
proc balance_clk_cfg {update} {
    global cfg_delay_cells cfg_delay_limit
    set block [ord::get_db_block]
    set port  [$block findBTerm clk_cfg]
    lassign [box_um [$port getBBox]] pin_x pin_y
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match clk_cfg_delay_* [$inst getName]]} {
            lappend delays [$inst getName]
        }
    }
    set error [tcl::mathfunc::max {*}[lmap offset [cfg_offset] { expr {abs($offset)} }]]
    set before $error
    set finest [lindex $cfg_delay_cells end]
    foreach cell $cfg_delay_cells {
        while {[llength $delays] < $cfg_delay_limit} {
            set index [llength $delays]
            insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
                -buffer_name clk_cfg_delay_$index -net_name clk_cfg_delay_net_$index \
                -location [list [expr {$pin_x + 12 + 8 * $index}] $pin_y]
            set added [[[lindex [[$port getNet] getITerms] 0] getInst] getName]
            uplevel #0 $update
            set offsets [cfg_offset]
            set now [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
            set late [expr {[tcl::mathfunc::max {*}$offsets] > 0}]
            if {$now >= $error || ($late && $cell ne $finest)} {
                remove_buffers [list $added]
                uplevel #0 $update
                break
            }
            lappend delays $added
            set error $now
        }
    }
    lassign [cfg_offset] slow fast
    puts [format "Clock: clk_cfg offset from clk_core %+.3f ns slow, %+.3f ns fast, %d delay cells at its root (worst %.3f ns before)" \
        $slow $fast [llength $delays] $before]
}
