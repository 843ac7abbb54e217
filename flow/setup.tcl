# ------------------------------------------------------------------
# setup.tcl   Views, corners and stage databases of tfe
# ------------------------------------------------------------------

source flow/settings.tcl

set_thread_count $thread_count
file mkdir $build/reports

# ---------------- Views
# Both corners are loaded, so that repair sees setup at the slow corner
# and hold at the fast one.
proc read_views {} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# ---------------- Stage databases
proc load_netlist {netlist} {
    global top
    read_views
    read_verilog $netlist
    link_design $top
    read_constraints
}

proc load_stage {stage} {
    global build
    read_views
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build
    write_db  $build/$stage.odb
    write_def $build/$stage.def
}

# The SDC is read again once the tree stands, so that the port budgets
# count from the registers' mean clock arrival.
proc read_constraints {} {
    global flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_sdc $flow_sdc
        set_propagated_clock [all_clocks]
    } else {
        read_sdc $flow_sdc
    }
    source flow/rc.tcl
}

# ---------------- Reports
proc report_stage {stage} {
    global build
    set report $build/reports/$stage.txt
    report_tns                                            > $report
    report_wns                                           >> $report
    report_worst_slack -max                              >> $report
    report_worst_slack -min                              >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area                                   >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    report_wns
    report_tns
    report_worst_slack -min
}

# Die coordinates in microns of a database box
proc box_um {box} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $unit} }
}

# ---------------- Floorplan geometry
# Side of the macro that its signal pins face
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    expr {$sum / $count > $middle ? "east" : "west"}
}

# Lane or pair index in an instance name, or -1
proc name_index {word name} {
    if {[regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        return $index
    }
    return -1
}

# Regions of the plan in die microns, from the core and the settings
proc region_boxes {} {
    global spine_width strip_height macro_halo bank_gap template_master
    lassign [box_um [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
    set template [[ord::get_db] findMaster $template_master]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set length [expr {double([$template getWidth]) / $unit}]
    set stack_top [expr {$y0 + $strip_height + 2 * $macro_halo + 2 * $length + $bank_gap}]
    set pair_width [expr {($x1 - $x0 - $spine_width) / 4.0}]
    dict set boxes south_strip [list $x0 $y0 $x1 [expr {$y0 + $strip_height}]]
    dict set boxes west_spine  [list $x0 [expr {$y0 + $strip_height}] [expr {$x0 + $spine_width}] $y1]
    for {set pair 0} {$pair < 4} {incr pair} {
        set left  [expr {$x0 + $spine_width + $pair * $pair_width}]
        set right [expr {$left + $pair_width}]
        dict set boxes pair${pair}_south [list $left [expr {$y0 + $strip_height}] $right $stack_top]
        dict set boxes pair${pair}_north [list $left $stack_top $right $y1]
    }
    return $boxes
}

# Planned region of a cell, by the rules of the settings
proc region_of {name} {
    global region_rules
    foreach {region patterns} $region_rules {
        foreach pattern $patterns {
            if {![string match $pattern $name]} continue
            if {$region eq "south_strip"} {
                return $region
            }
            set lane [name_index lane $name]
            set pair [expr {$lane >= 0 ? $lane / 2 : [name_index pair $name]}]
            if {$pair >= 0} {
                return [string map [list pair pair$pair] $region]
            }
        }
    }
    return west_spine
}

# Cell area planned for each region. Synthesis and repair give their own
# cells names without a hierarchy (_123_), so those take the region that
# most of their neighbours have, over nets of modest fanout.
proc planned_areas {} {
    global scan_twins
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
    set twin_of [dict create {*}$scan_twins]
    set region_by_id {}
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {![regexp {[./]} [$inst getName]]} {
            lappend open $inst
        } else {
            dict set region_by_id [$inst getId] [region_of [$inst getName]]
        }
    }
    for {set pass 0} {$pass < 12 && [llength $open]} {incr pass} {
        set still {}
        set found {}
        foreach inst $open {
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
                foreach other [$net getITerms] {
                    set id [[$other getInst] getId]
                    if {[dict exists $region_by_id $id]} {
                        dict incr votes [dict get $region_by_id $id]
                    }
                }
            }
            if {[dict size $votes]} {
                dict set found [$inst getId] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            } else {
                lappend still $inst
            }
        }
        set region_by_id [dict merge $region_by_id $found]
        set open $still
    }
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {[dict exists $twin_of [$master getName]]} {
            set master [$db findMaster [dict get $twin_of [$master getName]]]
        }
        set region [expr {[dict exists $region_by_id [$inst getId]] ? [dict get $region_by_id [$inst getId]] : "west_spine"}]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        dict set areas $region [expr {([dict exists $areas $region] ? [dict get $areas $region] : 0.0) + $area}]
    }
    return $areas
}

# Free row area of each region and the cell area planned for it
proc region_table {cell_areas} {
    set block [ord::get_db_block]
    set boxes [region_boxes]
    set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]
    foreach region [dict keys $boxes] {
        dict set free $region 0.0
    }
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        dict for {region box} $boxes {
            lassign $box bx0 by0 bx1 by1
            set width  [expr {min($rx1, $bx1) - max($rx0, $bx0)}]
            set height [expr {min($ry1, $by1) - max($ry0, $by0)}]
            if {$width <= 0 || $height <= 0} continue
            set area [expr {$width * $height}]
            foreach keepout $blockages {
                lassign $keepout kx0 ky0 kx1 ky1
                set kw [expr {min($rx1, $bx1, $kx1) - max($rx0, $bx0, $kx0)}]
                set kh [expr {min($ry1, $by1, $ky1) - max($ry0, $by0, $ky0)}]
                if {$kw > 0 && $kh > 0} {
                    set area [expr {$area - $kw * $kh}]
                }
            }
            dict set free $region [expr {[dict get $free $region] + $area}]
        }
    }
    set table {}
    foreach region [dict keys $boxes] {
        set cells [expr {[dict exists $cell_areas $region] ? [dict get $cell_areas $region] : 0.0}]
        set room [dict get $free $region]
        lappend table $region $cells $room [expr {$room > 0 ? $cells / $room : 1.0}]
    }
    return $table
}

proc print_region_table {table title} {
    puts [format "%-14s %12s %12s %8s   %s" region "cells um2" "free um2" density $title]
    foreach {region cells room density} $table {
        puts [format "%-14s %12.0f %12.0f %7.1f%%" $region $cells $room [expr {100 * $density}]]
    }
}
