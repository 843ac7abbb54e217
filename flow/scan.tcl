# ------------------------------------------------------------------
# scan.tcl   Scan swap after the floorplan, stitch after placement
# ------------------------------------------------------------------

# The layout tool has no scan commands, so both steps edit the database.

# ---------------- Swap
# Every flop is replaced by its scan twin under the same name, with the
# scan enable on SCE. SCD stays open until the chains are stitched.
proc scan_swap {} {
    global scan_twins scan_cells scan_enable
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set twin_of [dict create {*}$scan_twins]
    set enable [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twin_of $master]} continue
        set twin [$db findMaster [dict get $twin_of $master]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr count
    }

    # Scan cells that synthesis chose for a set and a reset keep their
    # function but join the chains too.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_cells} continue
        set sce [$inst findITerm SCE]
        if {[$sce getNet] ne $enable} {
            $sce disconnect
            $sce connect $enable
            [$inst findITerm SCD] disconnect
        }
    }
    puts "Scan: $count flops swapped for their scan twins"
}

# ---------------- Stitch
# Clock port that drives a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# First stages of the synchronizers, in wrappers named for sync or reset
proc first_stage {inst} {
    global sync_first_stage
    regexp $sync_first_stage [$inst getName]
}

# Chains by location. The flops of each clock domain are cut into bands
# of equal count from south to north, and each chain runs east through
# the lower half of its band and back west through the upper half, so
# that it starts and ends near its ports on the west edge. Within a half
# it snakes up and down columns of scan_column_width.
proc scan_stitch {} {
    global scan_chains scan_cells scan_in_port scan_out_port scan_column_width build
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set column_width [expr {round($scan_column_width * $unit)}]

    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_cells} continue
        set domain [clock_root [$inst findITerm CLK]]
        if {$domain eq ""} {
            error "Scan: no clock port reaches [$inst getName]"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $domain [list $inst $x $y]
    }

    # Chains shared by flop count, at least one a domain
    set total 0
    dict for {domain flops} $domains {
        incr total [llength $flops]
    }
    set largest ""
    set given 0
    dict for {domain flops} $domains {
        set share [expr {max(1, round(double($scan_chains) * [llength $flops] / $total))}]
        dict set shares $domain $share
        incr given $share
        if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
            set largest $domain
        }
    }
    dict incr shares $largest [expr {$scan_chains - $given}]

    set chains {}
    dict for {domain flops} $domains {
        set count [dict get $shares $domain]
        set flops [lsort -integer -index 2 $flops]
        set size [expr {double([llength $flops]) / $count}]
        for {set band 0} {$band < $count} {incr band} {
            set members [lrange $flops [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
            set half [expr {[llength $members] / 2}]
            set order {}
            foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {east west} {
                set columns {}
                foreach flop $part {
                    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
                }
                set keys [lsort -integer [dict keys $columns]]
                if {$direction eq "west"} {
                    set keys [lreverse $keys]
                }
                set step 0
                foreach key $keys {
                    set column [lsort -integer -index 2 [dict get $columns $key]]
                    if {$step % 2} {
                        set column [lreverse $column]
                    }
                    lappend order {*}[lmap flop $column { lindex $flop 0 }]
                    incr step
                }
            }

            # No chain may end on a synchronizer's first stage, whose
            # output must reach only the next stage.
            set last [llength $order]
            foreach inst [lreverse $order] {
                incr last -1
                if {![first_stage $inst]} break
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
            lappend chains [list [lindex [lindex $members 0] 2] $domain $order]
        }
    }

    # Ports in order of their place on the west edge
    set ports {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        set in  [$block findBTerm "$scan_in_port\[$index\]"]
        set out [$block findBTerm "$scan_out_port\[$index\]"]
        if {$in eq "NULL" || $out eq "NULL"} {
            error "Scan: no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"
        }
        lappend ports [list $index [[$in getBBox] yMin] $in $out]
    }
    set ports  [lsort -integer -index 1 $ports]
    set chains [lsort -integer -index 0 $chains]

    set report [open $build/reports/scan_chains.txt w]
    puts $report [format "%-6s %-10s %7s  %s" chain clock flops "last flop"]
    foreach chain $chains port $ports {
        lassign $chain y domain order
        lassign $port index y in out
        set net [$in getNet]
        foreach inst $order {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $net
            set q [$inst findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
                $q connect $net
            }
        }

        # The scan output was tied low in the netlist: drop the tie cell
        set tied [$out getNet]
        $out disconnect
        $out connect $net
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
        puts $report [format "%-6d %-10s %7d  %s" $index $domain [llength $order] [[lindex $order end] getName]]
    }
    close $report
    puts "Scan: [llength $chains] chains stitched over [dict size $domains] clock domains"
}
