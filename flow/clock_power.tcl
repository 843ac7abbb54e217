# ------------------------------------------------------------------
# clock_power.tcl   Clock network power of a stage, by tree part
# ------------------------------------------------------------------

# Judges a clock tree at the typical corner, on estimated wires before
# routing or on a given extraction after it. The timer would derive a gate's output activity from a guess at
# its enable, so each gate's output is given the clock's own activity for
# the virus, which opens every gate, and that activity times the share of
# cycles that the gate passed in the workload's gate-level run, from a
# table of gate names and shares.
source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $typ_libs {
    read_liberty $lib
}
read_db $::env(FLOW_POWER_DB)
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_POWER_SPEF)] && $::env(FLOW_POWER_SPEF) ne ""} {
    read_spef $::env(FLOW_POWER_SPEF)
} else {
    source flow/rc.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set clock_gate_master sg13g2_*lgcp_*
set shares [dict create]
set file [open $::env(FLOW_POWER_SHARES)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)$} $line -> name share]} {
        error "Clock power: unreadable line in $::env(FLOW_POWER_SHARES): $line"
    }
    dict set shares [string map {\\ {}} $name] $share
}
close $file

proc power_of {inst} {
    set sta_inst [sta::find_instance [$inst getName]]
    lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
    return $total
}

# ---------------- Tree parts
# Cells are followed from each clock port through buffers and delay
# cells. A clock gate starts a gated part, and a macro's own buffer and
# the clk_cfg tree are parts of their own.
set parts {ungated gates gated macro_buffers cfg_tree}
set members [dict create]
set gate_pins {}
set seen [dict create]
foreach {port start} {clk_core ungated clk_cfg cfg_tree} {
    set open [list [list [[$block findBTerm $port] getNet] $start]]
    while {[llength $open]} {
        lassign [lindex $open 0] net part
        set open [lrange $open 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen [$inst getName]]} continue
            if {[string match $clock_gate_master $master]} {
                set name [string map {\\ {}} [$inst getName]]
                if {![dict exists $shares $name]} {
                    error "Clock power: no workload share for gate $name"
                }
                lappend gate_pins [$inst getName]/GCLK [dict get $shares $name]
                set here gates
                set next_part gated
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set here [expr {[string match clk_macro_* [$inst getName]] ? "macro_buffers" : $part}]
                set next_part $part
                set output [[$inst findITerm X] getNet]
            } else {
                continue
            }
            dict set seen [$inst getName] 1
            dict lappend members $here [sta::find_instance [$inst getName]]
            if {$output ne "NULL"} {
                lappend open [list $output $next_part]
            }
        }
    }
}

# The registers' own power follows the slew of their clock pins. Their
# data activity is the timer's default guess, the same in every trial,
# so only its change between trees is of use.
set registers [lmap pin [all_registers -clock_pins] { $pin instance }]

proc part_power {insts} {
    set sum 0.0
    foreach inst $insts {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        set sum [expr {$sum + $total}]
    }
    return $sum
}

# ---------------- Power at both activities
foreach activity {virus workload} {
    foreach {pin share} $gate_pins {
        set value [expr {$activity eq "virus" ? 2.0 : 2.0 * $share}]
        set_power_activity -pins [get_pins $pin] -activity $value -duty 0.5
    }
    foreach part $parts {
        set power($activity,$part) [expr {[dict exists $members $part] ? [part_power [dict get $members $part]] : 0.0}]
    }
    set power($activity,registers) [part_power $registers]
    set check [get_property [get_pins [lindex $gate_pins 0]] activity]
    puts "Clock power: $activity activity at [lindex $gate_pins 0]: $check"
}

set total(virus) 0.0
set total(workload) 0.0
puts [format "%-14s %8s %12s %12s" part cells "virus mW" "workload mW"]
foreach part $parts {
    set cells [expr {[dict exists $members $part] ? [llength [dict get $members $part]] : 0}]
    puts [format "%-14s %8d %12.2f %12.2f" $part $cells [expr {$power(virus,$part) * 1e3}] \
        [expr {$power(workload,$part) * 1e3}]]
    foreach activity {virus workload} {
        set total($activity) [expr {$total($activity) + $power($activity,$part)}]
    }
}
puts [format "CLOCK POWER virus %.2f mW workload %.2f mW cells %d" [expr {$total(virus) * 1e3}] \
    [expr {$total(workload) * 1e3}] [dict size $seen]]
puts [format "REGISTER POWER virus %.2f mW workload %.2f mW registers %d" [expr {$power(virus,registers) * 1e3}] \
    [expr {$power(workload,registers) * 1e3}] [llength $registers]]

# ---------------- Clock slew at the registers
# Sign-off bounds it at the typical corner.
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "CLOCK SLEW %.1f ps at %s" [expr {$worst * 1e3}] $worst_pin]
