source flow/setup.tcl
set layout $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set tags {slow SS typical TT fast FF}
set ::clock_tree_built 1
set ::timing_views 1

# One corner a session, since a model written with several corners loaded takes the slow
# corner's clock-to-output for all of them. The kit has one set of extraction rules, so the
# layout's one SPEF serves every corner.
read_db $layout/final.odb
read_libraries [list $corner [dict get $tags $corner]]
apply_settings
file mkdir $layout/views

# The model's arcs are timed as sign-off times the layout, with the settings of the tools' hook
# file.
if {[info exists ::env(TIMER_HOOKS)]} { source $::env(TIMER_HOOKS) }
if {[llength [info procs timer_tool_settings]] == 0} { error "VIEWS FAIL: no timer settings in the hook file" }
timer_tool_settings

# TIMING MODEL
# The timing model is the functional mode's. The shift mode gives only its constraints, in a
# session of their own, since a second SDC read in one session adds to the first.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
read_sdc constraints/dcu_$mode.sdc
read_spef $layout/final.spef
if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name dcu_$corner $layout/views/dcu_$corner.lib
}

# ABSTRACT AND CONSTRAINTS
# The constraints are written as the layout resolves them, with the port budgets referred to
# the registers' clock pins at this corner.
if {$corner eq "typical"} {
    write_sdc -no_timestamp $layout/views/dcu_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $layout/views/dcu.lef
    }
}
