# ------------------------------------------------------------------
# power_run.tcl   Power of one bench run on the routed netlist
# ------------------------------------------------------------------

# ---------------- Design at the typical corner
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design tfe_top
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# ---------------- Functional mode
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ---------------- Switching activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Annotated pins as the reader counts them, and nets by the origin of
# their activity. A net counts as annotated when one of its pins took its
# activity from the file. The clock network keeps the clock's own activity.
set report $::env(POWER_REPORT)
report_activity_annotation > $report.annotation

set net_count 0
set annotated_count 0
set clock_count 0
foreach net [get_nets *] {
    incr net_count
    set origins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend origins [lindex [get_property $pin activity] 2]
    }
    if {"saif" in $origins} {
        incr annotated_count
    } elseif {"clock" in $origins} {
        incr clock_count
    }
}
puts "POWER nets $net_count"
puts "POWER nets_annotated $annotated_count"
puts "POWER nets_clock $clock_count"

# ---------------- Power
report_power -digits 6 > $report
puts "POWER report $report"
