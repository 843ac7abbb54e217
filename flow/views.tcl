# ------------------------------------------------------------------
# views.tcl   Hand-off views of the final layout, one kind a session
# ------------------------------------------------------------------

source flow/setup.tcl
set ::clock_tree_built 1
set views $build/views
file mkdir $views
lassign [split $::env(FLOW_VIEW) :] kind name

switch $kind {
    abstract {
        load_stage final
        write_verilog $views/tfe_top.v
        write_abstract_lef -bloat_occupied_layers $views/tfe_top.lef
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $views/tfe_top.spef
    }
    mode {
        read_views
        read_db $build/final.odb
        read_sdc constraints/tfe_$name.sdc
        set_propagated_clock [all_clocks]
        write_sdc $views/tfe_$name.sdc

        # The timing views are written from the functional constraints
        # without the port drivers, which the integration supplies.
        if {$name eq "func"} {
            set file [open $views/tfe_func.sdc]
            set lines [split [read $file] \n]
            close $file
            set file [open $views/tfe_abstract.sdc w]
            puts $file [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
            close $file
        }
    }
    corner {
        # One corner a session: with several loaded, every view takes the
        # slow corner's clock-to-output.
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        foreach lib [set ${name}_libs] {
            read_liberty $lib
        }
        read_db $build/final.odb
        read_sdc $views/tfe_abstract.sdc
        read_spef $views/tfe_top.spef
        write_timing_model -library_name tfe_top_$name -cell_name tfe_top $views/tfe_top_$name.lib
    }
}
