# ------------------------------------------------------------------
# pins.tcl   Pin placement from the pin-order file
# ------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]

# ---------------- Pin order
set order [dict create south {} west {}]
set file [open $pin_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge pin
    if {![dict exists $order $edge]} {
        error "Pins: unknown edge $edge in $pin_file"
    }
    dict lappend order $edge $pin
}
close $file

set listed [concat {*}[dict values $order]]
set ports  [lmap bterm [$block getBTerms] { $bterm getName }]
set ports  [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]
foreach port $ports {
    if {[llength [lsearch -all -exact $listed $port]] != 1} {
        error "Pins: port $port is listed [llength [lsearch -all -exact $listed $port]] times in $pin_file"
    }
}
if {[llength $listed] != [llength $ports]} {
    error "Pins: $pin_file lists [llength $listed] pins, tfe_top has [llength $ports]"
}

# ---------------- Placement along the edges
# Pins are spread evenly over the core's length of each edge, south pins
# west to east and west pins south to north, each on its layer's track.
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach edge {south west} {
    set layer [$tech findLayer $pin_layer($edge)]
    set width [expr {double([$layer getWidth]) / $unit}]
    set pins  [dict get $order $edge]
    set count [llength $pins]
    foreach {layer_name x_offset x_pitch y_offset y_pitch} $tracks {
        if {$layer_name eq $pin_layer($edge)} {
            set pitch  [expr {$edge eq "south" ? $x_pitch : $y_pitch}]
            set offset [expr {$edge eq "south" ? $x_offset : $y_offset}]
        }
    }
    if {$edge eq "south"} {
        set start $core_x0
        set span  [expr {$core_x1 - $core_x0}]
        set size  [list $width $pin_length]
    } else {
        set start $core_y0
        set span  [expr {$core_y1 - $core_y0}]
        set size  [list $pin_length $width]
    }
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$start + ($index + 0.5) * $span / $count}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
        place_pin -pin_name [lindex $pins $index] -layer $pin_layer($edge) \
            -location $location -pin_size $size -force_to_die_boundary
    }
    puts "Pins: $count on the $edge edge, [format %.2f [expr {$span / $count}]] um apart on $pin_layer($edge)"
}
