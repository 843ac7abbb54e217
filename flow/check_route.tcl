# ------------------------------------------------------------------
# check_route.tcl   Landing check of the routed and repaired layout
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
load_stage final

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

# ---------------- Global-route overflow
# Each global route, first on the placed design, then after repair on
# its wires and after the routed repair, writes a congestion report that
# lists every tile edge over its adjusted capacity. Another flow names
# its own reports in the environment.
set congestion_reports {flow_groute_overflow congestion flow_groute_overflow_repair congestion_repair flow_groute_overflow_eco congestion_eco}
if {[info exists ::env(FLOW_CHECK_CONGESTION)]} {
    set congestion_reports $::env(FLOW_CHECK_CONGESTION)
}
foreach {key name} $congestion_reports {
    set report $build/reports/$name.rpt
    if {![file exists $report]} {
        puts "Check $key: FAIL, $report is missing"
        incr misses
        continue
    }
    set edges 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr edges
        }
    }
    close $handle
    judge $key [expr {$edges > 0}] "$edges tile edges over capacity in [file tail $report]"
}

# ---------------- Router violations
set router_reports {flow_route_drc droute_drc flow_eco_drc eco_drc}
if {[info exists ::env(FLOW_CHECK_ROUTER)]} {
    set router_reports $::env(FLOW_CHECK_ROUTER)
}
foreach {key name} $router_reports {
    set report $build/reports/$name.rpt
    if {![file exists $report]} {
        puts "Check $key: FAIL, $report is missing"
        incr misses
        continue
    }
    set markers 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $handle
    judge $key [expr {$markers > 0}] "$markers router violations in [file tail $report]"
}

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
# Each corner reads its RC corner's extraction, and the constraints are
# read again once the wires stand, as the port budgets count from the
# registers' mean clock arrival.
read_corner_spefs $build/final
read_constraints
read_corner_spefs $build/final
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
judge flow_route_setup_slack [expr {$setup < 0.0}] [format "worst setup slack %.3f ns" [sta::time_sta_ui $setup]]
judge flow_route_hold_slack  [expr {$hold < 0.0}]  [format "worst hold slack %.3f ns" [sta::time_sta_ui $hold]]

if {$misses > 0} {
    exit 1
}
