source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set tags {slow SS typical TT fast FF}
set ::clock_tree_built 1
set ::timing_views 1

# One corner a session, since a model written with several corners loaded takes the slow
# corner's clock-to-output for all of them.
read_db $build/final.odb
read_libraries [list $corner [dict get $tags $corner]]
apply_settings
read_sdc $::env(FLOW_SDC)
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -corner $corner -library_name dcu_$corner $build/views/dcu_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $build/views/dcu.lef
}
