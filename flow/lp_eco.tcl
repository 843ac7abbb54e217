# ------------------------------------------------------------------
# lp_eco.tcl   Release 1.2's edits in the first round of the routed
#              repair
# ------------------------------------------------------------------

# Sourced by the routed repair (flow/eco.tcl) in its first round, on the
# extraction of the routed layout, before its setup and hold repair.

# ---------------- Leaf drivers made smaller on the routed wires
# The tree builder drives many leaves with a 4, 8 or 16 times buffer
# where a smaller one keeps the leaf's slew and arrival (section 2 of run
# r12). Taken down at the clock stage, 125 of them saved 0.53 mW of the
# virus's clock power on the estimates, but the clock stage's repair on
# estimated wires then lost more than that in setup and area (trial
# C12). Here, where set, each leaf driver of clk_core and of the gated
# trees behind it is taken one size down at a time on the extracted
# wires, while the clock slew at its loads stays within clock_leaf_slew
# and their arrival at the slow corner moves later by no more than
# clock_leaf_delay. The repair of this round then sees the new tree, and
# the nets of each resized driver are routed again.
if {$clock_leaf_eco} {
    set smaller_buffer {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
    set resized 0
    set steps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_leaf_* $name] || [string match *_clk_cfg $name]} continue
        if {![dict exists $smaller_buffer [[$inst getMaster] getName]]} continue
        set pins {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {![llength $pins]} continue
        set start 0.0
        foreach pin $pins {
            set start [expr {max($start, [get_property $pin arrival_max_rise])}]
        }
        set taken 0
        while {[dict exists $smaller_buffer [[$inst getMaster] getName]]} {
            set from [[$inst getMaster] getName]
            replace_cell [get_cells $name] [dict get $smaller_buffer $from]
            set slew 0.0
            set arrival 0.0
            foreach pin $pins {
                set slew    [expr {max($slew, [get_property $pin slew_max])}]
                set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
            }
            if {$slew > $clock_leaf_slew || $arrival - $start > $clock_leaf_delay} {
                replace_cell [get_cells $name] $from
                break
            }
            set taken 1
            incr steps
        }
        if {$taken} {
            incr resized
            lappend eco_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
        }
    }
    set eco_nets [lsort -unique $eco_nets]
    puts "ECO: $resized leaf drivers of clk_core made smaller by $steps sizes in all on the routed wires"
}
