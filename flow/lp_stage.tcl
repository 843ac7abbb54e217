# ------------------------------------------------------------------
# lp_stage.tcl   A flow stage with release 1.2's settings
# ------------------------------------------------------------------

# Release 1.2 runs the stage files of release 1.0 unchanged where its
# steps are the same. Its own settings are read each time right after
# the common ones, and its own procedures right after the common setup,
# so that no file of release 1.0 changes. A trial may name another
# settings file.
set lp_settings [expr {[info exists ::env(FLOW_LP_SETTINGS)] ? $::env(FLOW_LP_SETTINGS) : "flow/lp_settings.tcl"}]
rename source tcl_source
proc source {args} {
    uplevel 1 [list tcl_source {*}$args]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel #0 [list tcl_source $::lp_settings]
    }
    if {[lindex $args end] eq "flow/setup.tcl"} {
        uplevel #0 [list tcl_source flow/lp_setup.tcl]
    }
}

tcl_source flow/$::env(FLOW_LP_STAGE).tcl
