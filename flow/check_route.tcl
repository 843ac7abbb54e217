# ------------------------------------------------------------------
# check_route.tcl   Landing check of the routed database
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
load_stage route

# ---------------- Open items
# Rows of signoff/pending whose key has no colon belong to the flow's
# own checks. A miss passes only while its key is listed there.
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        set key [lindex [regexp -inline {^\S+} $line] 0]
        if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
            lappend pending $key
        }
    }
    close $handle
}

set misses 0
proc judge {key failed text} {
    global pending misses
    if {!$failed} {
        puts "Check $key: pass, $text"
    } elseif {$key in $pending} {
        puts "Check $key: open (listed in signoff/pending), $text"
    } else {
        puts "Check $key: FAIL, $text"
        incr misses
    }
}

# ---------------- Router violations
set markers 0
set report $build/reports/droute_drc.rpt
if {![file exists $report]} {
    puts "Check flow_route_drc: FAIL, $report is missing"
    exit 1
}
set handle [open $report]
foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $handle
judge flow_route_drc [expr {$markers > 0}] "$markers router violations"

# ---------------- Unrouted nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "unrouted: [$net getName]"
        }
    }
}
judge flow_route_unrouted [expr {$unrouted > 0}] "$unrouted signal nets without wires"

# ---------------- Slack on extracted wires
# The extraction is read back for each corner, as the timer would
# otherwise annotate the first corner alone and time hold on estimates.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/reports/check_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/check_route.spef
}
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
judge flow_route_setup_slack [expr {$setup < 0.0}] [format "worst setup slack %.3f ns" [sta::time_sta_ui $setup]]
judge flow_route_hold_slack  [expr {$hold < 0.0}]  [format "worst hold slack %.3f ns" [sta::time_sta_ui $hold]]

if {$misses > 0} {
    exit 1
}
