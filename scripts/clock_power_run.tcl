# ------------------------------------------------------------------
# clock_power_run.tcl   Clock network power of one bench run
# ------------------------------------------------------------------

# ---------------- Design at the typical corner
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

# ---------------- Switching activity
read_saif -scope $::env(CLOCK_SCOPE) $::env(CLOCK_ACTIVITY)

set report $::env(CLOCK_REPORT)
set scene [sta::cmd_scene]
report_activity_annotation > $report.annotation

# ---------------- Power of every instance
# The power of each pin is only printed by the power debug lines, which
# are kept while every instance is priced the first time. The clock pin
# internal power of the registers is read from them.
sta::set_debug power 2
sta::redirect_file_begin $report.debug
report_power
sta::redirect_file_end
sta::set_debug power 0
report_power -digits 6 > $report.groups

set out [open $report w]
puts $out "SESSION\t$::env(CLOCK_ACTIVITY)\t$::env(CLOCK_SPEF)"

foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    puts $out [join [list POWER [get_full_name $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
}

# ---------------- Clocks and registers
foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    puts $out [join [list CLOCK [get_name $clock] [get_property $clock period] {*}$sources] \t]
}
foreach pin [all_registers -clock_pins] {
    puts $out "REGISTER\t[get_full_name [$pin instance]]\t[get_full_name $pin]"
}

# ---------------- Clock nets
# A net is in the clock network when its driver carries a clock. Every
# pin of such a net is listed with the activity and the Liberty pin
# capacitance that the power was computed with.
proc activity_fields {object} {
    lassign [get_property $object activity] density duty origin
    return [list $density $duty $origin]
}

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
        puts $out [join [list PORT [get_full_name $source] [get_full_name $net] {*}[activity_fields $source]] \t]
    }
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $out "CLOCKCELL\t[get_full_name [$pin instance]]\t[get_full_name $pin]"
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set clock_nets [get_full_name $net] $net
        }
    }
}

dict for {name net} $clock_nets {
    set pin_cap [sta::Net_pin_capacitance $net $scene max]
    set wire_cap [sta::Net_wire_capacitance $net $scene max]
    puts $out "NET\t$name\t$pin_cap\t$wire_cap"
    foreach pin [get_pins -of_objects $net] {
        set port [$pin liberty_port]
        set cap [expr {$port eq "NULL" ? 0.0 : [sta::LibertyPort_capacitance $port $scene max]}]
        set direction [get_property $pin direction]
        puts $out [join [list PIN $name [get_full_name $pin] $direction {*}[activity_fields $pin] $cap] \t]
    }
}

puts $out "END"
close $out
puts "CLOCK POWER report $report"
