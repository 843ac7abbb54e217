# ------------------------------------------------------------------
# eco_patch.tcl   Functional patch on the released layout
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
read_views
read_db $::env(FLOW_ECO_START)
read_constraints
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer

source $::env(FLOW_ECO_PATCH)
set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $build/reports/eco_patch.txt w]

# Names from the netlists take the database's escaped brackets
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

# Net at a pin, created if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ---------------- Start state
# Every start cell is locked through the legalizations and keeps its
# status afterwards, so that only new cells move.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

# The flow's dont-touch marks on the reset and scan-enable trees would
# stop the edits, and a removed cell may sit on such a tree. They are taken off here and set again at the end.
set start_dont_touch {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend start_dont_touch [$net getName]
        $net setDoNotTouch 0
    }
}
set start_dont_touch_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend start_dont_touch_cells [$inst getName]
        $inst setDoNotTouch 0
    }
}

global_route -start_incremental

# ---------------- Removed gates
foreach name $patch_removed_gates {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# ---------------- Register slots
# An added register takes over the place, clock leaf, reset, scan enable
# and scan position of the nearest removed register of its clock and
# reset domain, under its own name. The clock tree then keeps its wires
# and its leaves their sink counts.
set free_slots {}
foreach entry $patch_removed_registers {
    lassign $entry name domain
    lappend free_slots [list [find_inst $name] $domain]
}
set anchors {}
foreach entry $patch_added_registers {
    lappend anchors [[find_inst [lindex $entry 4]] getLocation]
}
set new_registers [dict create]
set reused 0
foreach entry $patch_added_registers anchor_location $anchors {
    lassign $entry name cell data domain anchor
    lassign $anchor_location anchor_x anchor_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $free_slots]} {incr index} {
        lassign [lindex $free_slots $index] slot slot_domain
        if {$slot_domain ne $domain} {
            continue
        }
        lassign [$slot getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "ECO: no removed register of domain $domain for $name"
    }
    set slot [lindex [lindex $free_slots $best] 0]
    set free_slots [lreplace $free_slots $best $best]
    puts $report "slot $name takes [$slot getName]"
    touch [[$slot findITerm D] getNet]
    [$slot findITerm D] disconnect
    $slot rename [db_name $name]
    [pin_net $slot Q] rename [db_name [lindex [split $name \$] 0]]
    dict set new_registers $name $slot
    incr reused
}

# A removed register left over leaves its scan chain: what its output
# still drives after the gates are gone moves to its scan input's net.
set bypassed 0
set removed_leaves {}
foreach slot $free_slots {
    lassign $slot inst domain
    set scan_net [[$inst findITerm SCD] getNet]
    set out_net  [[$inst findITerm Q] getNet]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $scan_net
            }
        }
        foreach bterm [$out_net getBTerms] {
            $bterm disconnect
            $bterm connect $scan_net
        }
    }
    puts $report "bypass [$inst getName]"
    set clock_net [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    incr bypassed

    # A clock leaf left without sinks goes with its register
    if {$clock_net ne "NULL" && [llength [$clock_net getITerms]] == 1} {
        set leaf [[lindex [$clock_net getITerms] 0] getInst]
        foreach iterm [$leaf getITerms] {
            touch [$iterm getNet]
        }
        lappend removed_leaves [$leaf getName]
        puts $report "remove clock leaf [$leaf getName]"
        odb::dbInst_destroy $leaf
    }
}

# ---------------- New gates
proc source_net {source} {
    global new_registers
    lassign $source kind name pin
    switch $kind {
        net {
            set net [[ord::get_db_block] findNet [db_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
            }
            return $net
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} {
                error "ECO: no port $name"
            }
            return [$bterm getNet]
        }
        new_register {
            return [pin_net [dict get $new_registers $name] $pin]
        }
        default {
            return [pin_net [find_inst $name] $pin]
        }
    }
}

set added {}
foreach gate $patch_gates {
    lassign $gate name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "ECO: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    foreach pin_source $pins {
        lassign $pin_source pin source
        set net [source_net $source]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

foreach entry $patch_rewired_registers {
    lassign $entry name data
    set inst [find_inst $name]
    set d [$inst findITerm D]
    touch [$d getNet]
    $d disconnect
    set net [source_net $data]
    $d connect $net
    touch $net
}
dict for {name inst} $new_registers {
    set data [lindex [lsearch -exact -inline -index 0 $patch_added_registers $name] 2]
    set net [source_net $data]
    [$inst findITerm D] connect $net
    touch $net
}

# Nets left without pins go, and every other net must have a driver
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr destroyed
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1 && [$net getSigType] eq "SIGNAL"} {
        error "ECO: net $name has $drivers drivers after the patch"
    }
}
global_connect

puts [format "ECO: %d gates removed, %d added; %d registers renamed into removed slots, %d removed registers bypassed; %d nets removed, %d touched" \
    [llength $patch_removed_gates] [llength $added] $reused $bypassed $destroyed [dict size $touched]]

# ---------------- Placement
# Each new gate starts at the mean of its placed neighbours' pins, in a
# few passes so that gates between new gates find their place too.
proc neighbour_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
                continue
            }
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set pass 0} {$pass < 6} {incr pass} {
    set locations {}
    foreach inst $added {
        lappend locations [neighbour_mean $inst]
    }
    foreach inst $added location $locations {
        if {$location ne {}} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
}

proc hold_start {hold} {
    global start_status touched
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}

proc lock_start_cells {lock} {
    global start_status
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $start_status $name]}]
        }
    }
}

# The new cells are then spread among the locked ones for wire length
# and timing, legalized, and annealed. The density bound only keeps them
# from heaping where the removed cells left room.
set eco_place_density 0.8
lock_start_cells 1
hold_start 1
global_placement -incremental -timing_driven -density $eco_place_density
detailed_placement
improve_placement -effort 2
check_placement
hold_start 0

# ---------------- Repair of the changed nets
# The start cells and the nets that the patch left alone are out of
# bounds, so repair can only size the new cells and buffer changed nets.
hold_start 1
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
hold_start 0
detailed_placement
check_placement
lock_start_cells 0

# Nets that repair made are new; the old wires of the touched nets go
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched $name] || [$net getWire] eq "NULL"} {
        dict set touched $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Each global route writes its congestion report anew, and only where it
# leaves tile edges over their capacity, so an empty report stands for
# none. Markers of an earlier route are dropped first, since the router
# would write them again as its own.
proc eco_global_route {name} {
    global build
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    set report $build/reports/$name.rpt
    file delete -force $report
    global_route -end_incremental -congestion_report_file $report
    if {![file exists $report]} {
        close [open $report w]
    }
}

eco_global_route congestion_eco_patch

# ---------------- Route
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/eco_patch_drc.rpt -verbose 1

# ---------------- Repair on the routed wires
# The new wires detour round the released ones more than the estimates
# allow, so repair runs again on their extraction, in rounds, still
# held to the new cells and the changed nets.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_corners $build/reports/eco_patch_$round
    read_constraints
    read_corner_spefs $build/reports/eco_patch_$round
    puts [format "ECO: round %d from setup %.3f ns, hold %.3f ns" $round \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    global_route -start_incremental
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    lock_start_cells 1
    hold_start 1
    repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $routed_hold_margin
    hold_start 0
    detailed_placement
    check_placement
    lock_start_cells 0
    foreach net [$block getNets] {
        if {![dict exists $nets_before [$net getName]]} {
            dict set touched [$net getName] 1
        }
    }
    eco_global_route congestion_eco_patch_$round
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/eco_patch_drc.rpt -verbose 1
}
foreach name $start_dont_touch {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
foreach name $start_dont_touch_cells {
    [find_inst $name] setDoNotTouch 1
}
check_antennas -report_file $build/reports/eco_patch_antennas.rpt

# ---------------- Fill and the final database
filler_placement $fill_cells
global_connect
check_placement

extract_corners $build/final
read_constraints
read_corner_spefs $build/final
puts [format "ECO: routed at setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_stage final
save_stage final
write_verilog -remove_cells $fill_cells $build/final.v

# ---------------- Frozen table for sign-off
# Every start cell that the patch removed, every register that it added,
# and the clock leaves that it emptied, by name as the layout gives them.
set except {}
foreach name [concat $patch_removed_gates [lmap entry $patch_removed_registers { lindex $entry 0 }] \
                  [lmap entry $patch_added_registers { lindex $entry 0 }] $removed_leaves] {
    lappend except "\"$name\""
}
set frozen [open $build/frozen.toml w]
puts $frozen "# Generated by flow/eco_patch.tcl from the patch of the released layout; do not edit."
puts $frozen ""
puts $frozen "\[frozen\]"
puts $frozen "start  = \"$::env(FLOW_ECO_START_DEF)\""
puts $frozen "keep   = \[\"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"\]"
puts $frozen "reason = \"the ECO replaces the hop controller's changed register cones: removed gates and registers, added registers, emptied clock leaves\""
puts $frozen "except = \["
foreach name $except {
    puts $frozen "    $name,"
}
puts $frozen "\]"
close $frozen

# ---------------- Scan chains
# Each chain is followed from its input port through scan inputs and
# buffers to its output port, and written in the scan stage's form.
# The next scan input or the output port behind a net, through buffers,
# delay cells and the inverter pairs of repair only
proc chain_next {net port} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
            lappend found port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [$iterm getInst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv} $cell]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_report [open $build/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-10s %7s  %s" chain clock flops "last flop"]
set start_chains [dict create]
set start_file [open $::env(FLOW_ECO_SCAN)]
foreach line [lrange [split [string trim [read $start_file]] "\n"] 1 end] {
    dict set start_chains [lindex $line 0] [lindex $line 1]
}
close $start_file
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set port "$scan_out_port\[$index\]"
    set flops 0
    set last ""
    while {1} {
        set found [chain_next $net $port]
        if {[llength $found] != 1} {
            error "Scan: chain $index branches or ends after [expr {$last eq {} ? {its input} : $last}]"
        }
        if {$found eq "port"} {
            break
        }
        incr flops
        set last [$found getName]
        set net [[$found findITerm Q] getNet]
        if {$net eq "NULL" || $flops > 100000} {
            error "Scan: chain $index is open after $last"
        }
    }
    puts $chain_report [format "%-6d %-10s %7d  %s" $index [dict get $start_chains $index] $flops $last]
}
close $chain_report
