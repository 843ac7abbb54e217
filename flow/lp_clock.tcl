# ------------------------------------------------------------------
# lp_clock.tcl   Release 1.2's clock trees with filled leaves
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage place
set_dont_use $layout_dont_use
set db    [ord::get_db]
set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------- Regions
# As in release 1.0, the fences are lifted before the tree is built.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

set macros {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match $clock_gate_master [$master getName]]} {
        lappend gates $inst
    }
}

# ------------------------------------------------------------------
# Clock gates at their sinks
# ------------------------------------------------------------------

# Synthesis leaves each gate beside its enable logic, and its registers
# spread over their lane, so a gated tree ran long wires from the gate
# and buffered them. A gate listed in the settings goes to the centre of
# its registers, where its tree is shortest. The enable path has the
# whole period less the gate's early clock.
proc sink_centre {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr count
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

set moved 0
set distance 0.0
foreach gate $gates {
    set name [$gate getName]
    set listed 0
    foreach pattern $gates_at_sinks {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {!$listed} continue
    lassign [sink_centre $gate] x y count
    lassign [box_um [$gate getBBox]] x0 y0 x1 y1
    set distance [expr {$distance + abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    $gate setLocation [expr {round(($x - ($x1 - $x0) / 2) * $unit)}] [expr {round(($y - ($y1 - $y0) / 2) * $unit)}]
    $gate setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts [format "Clock: %d of %d gates moved to their sinks, %.0f um in all" $moved [llength $gates] $distance]

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Leaves take at most 8 sinks, the fanout limit of the IHP library. The
# tool settings may add options of the tree builder.
set tree_options [expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span {*}$tree_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------- Macro clock taps
# The macros leave the tree that was built with them, with any buffer
# that drove only macros, and each gets its own buffer on a node of the
# ungated tree that arrives early by the advance.
set idle {}
foreach inst $macros {
    set leaf [[$inst findITerm A_CLK] getNet]
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] disconnect
    }
    while {$leaf ne "NULL" && [$leaf getITermCount] == 1 && ![llength [$leaf getBTerms]]} {
        set driver [[lindex [$leaf getITerms] 0] getInst]
        set leaf [[$driver findITerm A] getNet]
        lappend idle [$driver getName]
        [$driver findITerm A] disconnect
        set output [[$driver findITerm X] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
    }
}
estimate_parasitics -placement
puts "Clock: [llength $idle] tree buffers that drove only macros taken out"

# ---------------- Leaf drivers made smaller
# The tree builder drives some leaves with an 8 or 16 times buffer, of 3
# to 7 times a 2 times buffer's input load, over leaves that span no more
# than the others, and a 4 times buffer over 187 more (run r12, layout
# C2: 256 and 188 of 3,298 leaves; the 22 largest clock the gates ahead
# of their gated trees, which run in every cycle of the workload too).
# Where set, each leaf driver of clk_core and of the gated trees behind
# it (or, with clock_leaf_scope ungated, of clk_core ahead of the gates
# only) is taken one size down at a time while the clock slew at its loads
# stays within the tree's slew aim and their arrival at the slow corner
# moves later by no more than the bound, both on the placement
# estimates. The macro taps and the clk_cfg balance below are measured on
# the tree as it then stands.
set smaller_buffer {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
proc leaf_loads {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
proc leaf_state {pins} {
    set slew 0.0
    set arrival 0.0
    foreach pin $pins {
        set slew    [expr {max($slew, [get_property $pin slew_max])}]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    list $slew $arrival
}
if {$clock_leaf_downsize} {
    # The leaves of clk_core itself, ahead of the gates, are named for it;
    # those of the gated trees for the gate's output net.
    set leaf_pattern [expr {$clock_leaf_scope eq "ungated" ? "clkbuf_leaf_*_clk_core" : "clkbuf_leaf_*"}]
    set resized 0
    set steps 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $leaf_pattern $name] || [string match *_clk_cfg $name]} continue
        set pins [leaf_loads $inst]
        if {![llength $pins]} continue
        lassign [leaf_state $pins] slew start
        set taken 0
        while {[dict exists $smaller_buffer [[$inst getMaster] getName]]} {
            set from [[$inst getMaster] getName]
            replace_cell [get_cells [$inst getName]] [dict get $smaller_buffer $from]
            estimate_parasitics -placement
            lassign [leaf_state $pins] slew arrival
            if {$slew > $clock_leaf_slew || $arrival - $start > $clock_leaf_delay} {
                replace_cell [get_cells [$inst getName]] $from
                estimate_parasitics -placement
                break
            }
            set taken 1
            incr steps
        }
        incr resized $taken
    }
    puts "Clock: $resized leaf drivers of clk_core made smaller by $steps sizes in all"
}

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "Clock: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Buffers of the ungated clk_core tree as {output net, x, y, arrival at
# the slow corner}. Each new tap loads a node, so the arrivals are
# measured again before each round of taps.
proc tree_nodes {} {
    set block [ord::get_db_block]
    set found {}
    set open [list [[$block findBTerm clk_core] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set arrival [clock_arrival [get_pins [$inst getName]/X] slow]
            lappend found [list $output [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $arrival]
            lappend open $output
        }
    }
    return $found
}
set nodes [tree_nodes]

# The nearest node whose arrival lies within a window of the target and
# whose net has room for one more load under the fanout limit, the window
# growing until one is found within reach. Release 1.0 lacked the room
# test and the reach.
proc tap_node {x y target} {
    global nodes cts_cluster_size macro_tap_reach
    foreach window {0.05 0.1 0.2 0.4} {
        set best ""
        set distance inf
        foreach node $nodes {
            lassign $node net node_x node_y arrival
            if {abs($arrival - $target) > $window} continue
            if {[load_count $net] >= $cts_cluster_size} continue
            set gap [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$gap < $distance && $gap <= $macro_tap_reach} {
                set distance $gap
                set best $node
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "Clock: no node of the clk_core tree near [format %.3f $target] ns with room for a tap"
}

set register_mean [mean_clock_arrival clk_core slow]
set taps {}
set index 0
foreach inst $macros {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    lassign [box_um $pin_box] px0 py0 px1 py1
    set step [expr {$pin_side_halo + $macro_halo}]
    set x [expr {[pin_side $inst] eq "east" ? $px1 + $step : $px0 - $step}]
    set y [expr {($py0 + $py1) / 2}]
    set node [tap_node $x $y [expr {$register_mean - $macro_clock_advance - 0.15}]]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clk_macro_$index]
    set net [odb::dbNet_create $block clk_macro_net_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $node 0]
    [$buffer findITerm X] connect $net
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] connect $net
    }
    lappend taps $inst $buffer $x $y $node
    incr index
}
estimate_parasitics -placement

# A tap whose advance missed the aim is taken again. The delay from the
# node to the macro pin is measured on the tap as it stands, and the new
# node must arrive that much before the aim.
set retaken 0
for {set round 1} {$round <= $macro_tap_rounds} {incr round} {
    set nodes [tree_nodes]
    set missed 0
    foreach {inst buffer x y node} $taps {
        set arrival [clock_arrival [get_pins [$inst getName]/A_CLK] slow]
        set advance [expr {$register_mean - $arrival}]
        if {abs($advance - $macro_clock_advance) <= 0.05} continue
        incr missed
        set delay [expr {$arrival - [clock_arrival [get_pins [$buffer getName]/A] slow]}]
        [$buffer findITerm A] disconnect
        set better [tap_node $x $y [expr {$register_mean - $macro_clock_advance - $delay}]]
        [$buffer findITerm A] connect [lindex $better 0]
        incr retaken
    }
    estimate_parasitics -placement
    puts "Clock: tap round $round, $missed taps off the aim by more than 0.05 ns"
    if {!$missed} break
}
set_dont_touch [get_cells clk_macro_*]
puts "Clock: [llength $macros] macros tapped [format %.2f $macro_clock_advance] ns ahead of the clk_core registers, $retaken taps taken again"

# ---------------- Clock buffers spread
set_placement_padding -instances [get_cells {clkbuf_* clk_macro_*}] \
    -left $clock_buffer_padding -right $clock_buffer_padding

# ---------------- clk_cfg delayed to the clk_core insertion
balance_clk_cfg {estimate_parasitics -placement}
detailed_placement

# ---------------- Insertion and skew
sta::redirect_file_begin $build/reports/clock_latency.txt
foreach corner {slow fast} {
    puts "Corner $corner"
    report_clock_latency -clocks [all_clocks] -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
sta::redirect_file_end

# ---------------- Clock wire spacing
# A clock net switches every cycle, so its coupling capacitance to the
# neighbouring wires costs power on every edge. Wider spacing, where set,
# lowers it for every clock net, leaves included.
# With clock_wire_spacing_scope ungated, only the nets of the clk_core
# tree ahead of the gates get it: they switch in every cycle of the
# workload too, where the nets behind the gates mostly rest.
proc ungated_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set open [list [[$block findBTerm clk_core] getNet]]
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} continue
            lappend open [[$inst findITerm X] getNet]
        }
    }
    return $nets
}
if {[llength $clock_wire_spacing]} {
    create_ndr -name clock_spacing -spacing $clock_wire_spacing
    if {$clock_wire_spacing_scope eq "ungated"} {
        set spaced [ungated_clock_nets]
        foreach name $spaced {
            assign_ndr -ndr clock_spacing -net $name
        }
        puts "Clock: wider spacing on [llength $spaced] nets of the clk_core tree ahead of the gates"
    } else {
        assign_ndr -ndr clock_spacing -all_clocks
    }
}

# ---------------- Timing repair
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# ---------------- Power recovery on the data path
# Where the settings give a share of paths, cells on paths with more
# setup slack than the margin are made smaller, and hold is repaired
# again. The later stages repair setup on their own wires as before.
if {$recover_power > 0} {
    repair_timing -recover_power $recover_power -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# ---------------- Fanout of the clock nets
# No net of either tree may drive more loads than the fanout limit.
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[load_count $net] > $cts_cluster_size} {
        lappend over "[$net getName] ([load_count $net])"
    }
}
if {[llength $over]} {
    error "Clock: [llength $over] clock nets over the fanout limit of $cts_cluster_size: [lrange $over 0 9]"
}

# ---------------- Insertion and macro advance
estimate_parasitics -placement
set report [open $build/reports/clock_tree.txt w]
puts $report [format "%-10s %-6s %10s" clock corner "mean ns"]
foreach clock {clk_core clk_cfg} {
    foreach corner {slow fast} {
        set mean($clock,$corner) [mean_clock_arrival $clock $corner]
        puts $report [format "%-10s %-6s %10.3f" $clock $corner $mean($clock,$corner)]
    }
}
puts $report ""
puts $report [format "%-52s %12s %12s %12s %12s" macro "slow ns" "advance ns" "fast ns" "advance ns"]
set advances {}
foreach inst $macros {
    set pin [get_pins [$inst getName]/A_CLK]
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    set advance [expr {$mean(clk_core,slow) - $slow}]
    lappend advances $advance
    puts $report [format "%-52s %12.3f %12.3f %12.3f %12.3f" [get_full_name [get_cells [$inst getName]]] \
        $slow $advance $fast [expr {$mean(clk_core,fast) - $fast}]]
}
close $report
lassign $macro_clock_bounds least most
set low  [tcl::mathfunc::min {*}$advances]
set high [tcl::mathfunc::max {*}$advances]
puts [format "Clock: macro advance %.3f to %.3f ns at the slow corner, bounds %.2f to %.2f ns" $low $high $least $most]
if {$low < $least || $high > $most} {
    error "Clock: a macro's clock advance lies outside its bounds"
}

report_stage cts
save_stage cts
