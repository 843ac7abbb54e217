# ------------------------------------------------------------------
# lp_bus.tcl   Supply bus of release 1.3 at the kit's wide-line space
# ------------------------------------------------------------------

# The grid of the floorplan puts the two TopMetal2 bus straps along the
# north edge bus_spacing apart (4 um, flow/settings.tcl). The kit's rule
# TM2.bR asks for bus_space_final (5 um) beside a line wider than 5 um
# over a run of more than 50 um. This stage moves the southern strap of
# the bus, its TopVia2 arrays and its pin shape south by the difference,
# on the filled database, and changes nothing else. The northern strap
# and the ten supply taps stay where they are; the taps of the southern
# net lie on the moved strap, 1 um north of its centre line.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage fill

set block [ord::get_db_block]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]

# The northmost TopMetal2 stripe of a supply net
proc bus_strap {net} {
    global block
    set found NULL
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
            if {$found eq "NULL" || [$sbox yMin] > [$found yMin]} {
                set found $sbox
            }
        }
    }
    if {$found eq "NULL"} {
        error "Bus: $net has no TopMetal2 strap"
    }
    return $found
}

set straps [dict create VDD [bus_strap VDD] VSS [bus_strap VSS]]
if {[[dict get $straps VDD] yMin] > [[dict get $straps VSS] yMin]} {
    lassign {VSS VDD} south_net north_net
} else {
    lassign {VDD VSS} south_net north_net
}
set south [dict get $straps $south_net]
set north [dict get $straps $north_net]
if {[$south xMin] != [$north xMin] || [$south xMax] != [$north xMax]} {
    error "Bus: the straps of $south_net and $north_net do not span the same width"
}
set gap   [expr {[$north yMin] - [$south yMax]}]
set shift [expr {round($bus_space_final * $unit) - $gap}]
if {$gap <= 0 || $shift < 0} {
    error [format "Bus: the straps stand %.2f um apart, %.2f um asked" [expr {double($gap) / $unit}] $bus_space_final]
}

# The strap, the TopVia2 arrays within it and the pin shape on it, moved
# south by shift. Each array is made again from its own via at its own
# x; the TopMetal1 straps under it run on past both of its ends.
lassign [list [$south xMin] [$south yMin] [$south xMax] [$south yMax]] x0 y0 x1 y1
set layer   [$south getTechLayer]
set swire   [$south getSWire]
set type    [$south getWireShapeType]
set vias    {}
foreach wire [[$block findNet $south_net] getSWires] {
    foreach sbox [$wire getWires] {
        if {![$sbox isVia] || [$sbox yMin] < $y0 || [$sbox yMax] > $y1 || [$sbox xMin] < $x0 || [$sbox xMax] > $x1} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
            if {[[[$sbox getTechVia] getTopLayer] getName] eq "TopMetal2"} {
                error "Bus: a TopVia2 of the $south_net strap at ([$sbox xMin], [$sbox yMin]) is no block via"
            }
            continue
        }
        if {[[$via getTopLayer] getName] ne "TopMetal2"} continue
        lappend vias $wire $via {*}[$sbox getViaXY] [$sbox getWireShapeType] $sbox
    }
}
set pins {}
foreach bterm [[$block findNet $south_net] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0 \
                    && [$box xMax] == $x1 && [$box yMax] == $y1} {
                lappend pins $bpin $box
            }
        }
    }
}
if {![llength $vias] || [llength $pins] != 2} {
    error "Bus: [expr {[llength $vias] / 6}] arrays and [expr {[llength $pins] / 2}] pin shapes found on the $south_net strap"
}

foreach {wire via x y via_type sbox} $vias {
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $wire $via $x [expr {$y - $shift}] $via_type
}
odb::dbSBox_destroy $south
odb::dbSBox_create $swire $layer $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}] $type
foreach {bpin box} $pins {
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]
}
puts [format "Bus: %s strap moved %.2f um south with %d arrays, now %.2f um from the %s strap" \
    $south_net [expr {double($shift) / $unit}] [expr {[llength $vias] / 6}] \
    [expr {double($gap + $shift) / $unit}] $north_net]

check_power_grid -net VDD
check_power_grid -net VSS

# Each tap that sign-off feeds must still lie on a TopMetal2 shape of its
# net, as the floorplan check asks of the grid before the move.
set file [open signoff/tfe.block.toml]
set config [read $file]
close $file
set count 0
foreach {line net points} [regexp -all -inline -line {^sources\.(\w+) *= *\[(.*)\]$} $config] {
    foreach {point tap_layer x y} [regexp -all -inline {\["(\w+)", *([0-9.]+), *([0-9.]+)\]} $points] {
        set hit 0
        set tx [expr {round($x * $unit)}]
        set ty [expr {round($y * $unit)}]
        foreach wire [[$block findNet $net] getSWires] {
            foreach sbox [$wire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $tap_layer} continue
                if {$tx >= [$sbox xMin] && $tx <= [$sbox xMax] && $ty >= [$sbox yMin] && $ty <= [$sbox yMax]} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            error "Bus: the $net tap at ($x, $y) lies on no $tap_layer shape of $net"
        }
        incr count
    }
}
if {$count != 10} {
    error "Bus: $count supply taps read from signoff/tfe.block.toml, 10 expected"
}
puts "Bus: all $count supply taps lie on their nets' straps"
save_stage final
