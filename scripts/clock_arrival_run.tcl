# ------------------------------------------------------------------
# clock_arrival_run.tcl   Clock arrivals at one corner
# ------------------------------------------------------------------

# ---------------- Design at one corner
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)
report_parasitic_annotation -report_unannotated

# ---------------- Functional mode
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set report $::env(CLOCK_REPORT)
set out [open $report w]
puts $out "SESSION\t[lindex $::env(CLOCK_LIBS) 0]\t$::env(CLOCK_SPEF)"

foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts $out [join [list CLOCK [get_name $clock] [get_property $clock period] {*}$sources] \t]
}

# ---------------- Rising arrivals on the clock nets
# Every pin of a net whose driver carries a clock, with the early and
# late arrival of the rising edge in ns. The derates of the constraints
# make the two differ.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        # The timer finds no net of a top pin, so the port's own net is taken.
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            puts "Error: no net named after the clock port [get_full_name $source]"
            exit 1
        }
        dict set clock_nets [get_full_name $net] $net
    }
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set clock_nets [get_full_name $net] $net
        }
    }
}

dict for {name net} $clock_nets {
    foreach pin [get_pins -of_objects $net] {
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $out [join [list ARRIVAL $name [get_full_name $pin] [get_property $pin direction] $early $late [join $clocks ,]] \t]
    }
}

puts $out "END"
close $out
puts "CLOCK ARRIVAL report $report"
