# ------------------------------------------------------------------
# check_floorplan.tcl   Placed design against the floorplan and scan plan
# ------------------------------------------------------------------

source flow/setup.tcl

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]
set failures {}

proc check {name ok detail} {
    global failures
    puts [format "Check %-12s %-4s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        lappend failures $name
    }
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# ------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set die_box [box_um [$block getDieArea]]
set die_width  [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
set die_height [expr {[lindex $die_box 3] - [lindex $die_box 1]}]
set outline_error [expr {max(abs($core_width - [lindex $core_size 0]), abs($core_height - [lindex $core_size 1]), \
    abs($die_width - [lindex $die_size 0]), abs($die_height - [lindex $die_size 1]))}]
check outline [expr {$outline_error < 0.005}] \
    [format "core %.2f x %.2f um, die %.2f x %.2f um, fixed outline core %.2f x %.2f um, die %.2f x %.2f um" \
        $core_width $core_height $die_width $die_height {*}$core_size {*}$die_size]

# Repair and buffering add to the synthesized cells after the floorplan.
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {$utilization_now >= $utilization - 0.02 && $utilization_now <= $utilization + 0.06}] \
    [format "%.1f%% placed against %.0f%% planned" [expr {100 * $utilization_now}] [expr {100 * $utilization}]]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set boxes [region_boxes]
set bad {}
set counts [dict create $template_master 0 $spectrum_master 0]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        lappend bad "$name not rotated ([$inst getOrient])"
        continue
    }
    if {$master eq $template_master && [string match $template_pattern $name]} {
        set lane [name_index lane $name]
        if {$lane < 0 || $lane > 7} {
            lappend bad "$name has no lane"
            continue
        }
        lassign [lindex [dict get $boxes pair[expr {$lane / 2}]_south] 0] left bottom right top
        lassign [lindex [dict get $boxes pair[expr {$lane / 2}]_north] 0] - - - top
        set facing [expr {$lane % 2 ? "west" : "east"}]
        set inside [expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}]
    } elseif {$master eq $spectrum_master && [string match $spectrum_pattern $name]} {
        set pair [name_index pair $name]
        if {$pair < 0 || $pair > 3} {
            lappend bad "$name has no lane pair"
            continue
        }
        lassign [lindex [dict get $boxes pair${pair}_north] 0] left bottom right top
        set facing west
        set inside [expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}]
    } else {
        lappend bad "$name is no macro of the plan"
        continue
    }
    dict incr counts $master
    if {[pin_side $inst] ne $facing} {
        lappend bad "$name pins face [pin_side $inst], not $facing"
    }
    if {!$inside} {
        lappend bad "$name lies outside its lane pair"
    }
}
check macros [expr {![llength $bad] && [dict get $counts $template_master] == 16 && [dict get $counts $spectrum_master] == 4}] \
    "[dict get $counts $template_master] template and [dict get $counts $spectrum_master] spectrum macros [join [lrange $bad 0 3] {; }]"

# ---------------- Keep-outs
# No cell may lie within a halo of a macro, nor in front of its pins.
set keepouts {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
        [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]]
    if {[pin_side $inst] eq "east"} {
        lappend keepouts [list $x1 $y0 [expr {$x1 + $pin_side_halo - 0.01}] $y1]
    } else {
        lappend keepouts [list [expr {$x0 - $pin_side_halo + 0.01}] $y0 $x0 $y1]
    }
}
set intruders {}
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check keep-outs [expr {![llength $intruders]}] "[llength $intruders] cells inside macro keep-outs [lrange $intruders 0 2]"

# ---------------- Regions
set planned [planned_areas]
set placed [placed_areas]
foreach {kind areas} [list planned $planned placed $placed] {
    set table [region_table $areas]
    print_region_table $table $kind
    set full {}
    foreach {region area room density} $table {
        if {$density > $region_limit} {
            lappend full [format "%s %.1f%%" $region [expr {100 * $density}]]
        }
    }
    check regions [expr {![llength $full]}] "$kind: [expr {[llength $full] ? [join $full {, }] : "every region at most [expr {100 * $region_limit}]%"}]"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set order [dict create south {} west {}]
set file [open $pin_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict lappend order [lindex $line 0] [lindex $line 1]
}
close $file

set bad {}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
foreach edge {south west} {
    set last -1.0
    foreach name [dict get $order $edge] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend bad "$name missing"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend bad "$name unplaced"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        if {$edge eq "south"} {
            set on_edge [expr {abs($y0 - $die_y0) < 0.01}]
            set along $x0
        } else {
            set on_edge [expr {abs($x0 - $die_x0) < 0.01}]
            set along $y0
        }
        if {!$on_edge || $layer ne $pin_layer($edge)} {
            lappend bad "$name not on the $edge edge on $pin_layer($edge)"
        }
        if {$along <= $last} {
            lappend bad "$name out of order"
        }
        set last $along
    }
}
set listed [llength [concat {*}[dict values $order]]]
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^(VDD|VSS)$}]]
check pins [expr {![llength $bad] && $listed == $ports}] "$listed of $ports ports in order [join [lrange $bad 0 3] {; }]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Nets that a net reaches through the buffers that repair put on it
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
            }
        }
    }
    return $found
}

set twin_of [dict create {*}$scan_twins]
set plain  [lmap inst $cells { expr {[dict exists $twin_of [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
set chained {}
set bad {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set in  [$block findBTerm "$scan_in_port\[$index\]"]
    set out [$block findBTerm "$scan_out_port\[$index\]"]
    set net [$in getNet]
    set clocks {}
    set length 0
    set last ""
    while {1} {
        set next {}
        foreach reached [buffered_nets $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] != 1} break
        set last [lindex $next 0]
        if {[dict exists $chained [$last getName]]} {
            lappend bad "chain $index loops at [$last getName]"
            break
        }
        dict set chained [$last getName] $index
        dict set clocks [[[$last findITerm CLK] getNet] getName] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    set reaches 0
    foreach reached [buffered_nets $net] {
        foreach bterm [$reached getBTerms] {
            if {[$bterm getName] eq [$out getName]} {
                set reaches 1
            }
        }
    }
    if {!$length || !$reaches} {
        lappend bad "chain $index does not reach $scan_out_port\[$index\]"
    } elseif {[regexp $sync_first_stage [$last getName]]} {
        lappend bad "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts [format "Chain %2d  %6d flops" $index $length]
}
set scan_total [llength [lmap inst $cells { expr {[[$inst getMaster] getName] in $scan_cells ? 1 : [continue]} }]]
check chains [expr {![llength $bad] && ![llength $plain] && [dict size $chained] == $scan_total}] \
    "[dict size $chained] of $scan_total scan flops in $scan_chains chains, [llength $plain] flops without scan [join [lrange $bad 0 3] {; }]"

# Clock domains of the chains, from the clock ports through the tree
set mixed {}
set domain {}
foreach inst $cells {
    if {![dict exists $chained [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && ![llength [$net getBTerms]]} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    set root [[lindex [$net getBTerms] 0] getName]
    set chain [dict get $chained [$inst getName]]
    if {[dict exists $domain $chain] && [dict get $domain $chain] ne $root} {
        lappend mixed $chain
    }
    dict set domain $chain $root
}
check domains [expr {![llength $mixed]}] "chains on one clock each [lsort -unique $mixed]"

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getName]} }]] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
check layers [expr {![llength $high] && [lindex [split $signal_layers -] end] eq $top_signal_layer}] \
    "signals up to $top_signal_layer, [llength $high] above it [lrange $high 0 3]"

# ------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------

# Each tap that sign-off feeds must lie on a TopMetal2 shape of its net.
set config_file [expr {[info exists ::env(FLOW_CHECK_CONFIG)] ? $::env(FLOW_CHECK_CONFIG) : "signoff/tfe.block.toml"}]
set file [open $config_file]
set config [read $file]
close $file
set missed {}
set count 0
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+) *= *\[(.*)\]$} $config] {
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", *([0-9.]+), *([0-9.]+)\]} $points] {
        incr count
        set hit 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
                lassign [box_um $sbox] x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            lappend missed "$net ($x, $y)"
        }
    }
}
check taps [expr {$count == 10 && ![llength $missed]}] "$count taps in $config_file [join [lrange $missed 0 3] {; }]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
    error "Check failed: [join $failures {, }]"
}
puts "Check passed"
