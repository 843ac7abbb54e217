# ------------------------------------------------------------------
# lp_setup.tcl   Release 1.2's procedures over the common ones
# ------------------------------------------------------------------

# Read after flow/setup.tcl in every stage of release 1.2, so that its
# procedures of the same name are replaced here and not in release 1.0's
# file.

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
