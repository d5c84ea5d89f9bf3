# Run from the project's root with STAGE_DB, STAGE_OUT and FLOW_SDC set. The stage's own parasitic
# estimate is used (placement, or global routes where the database has them), at the slow corner.
source flow/setup.tcl

proc fail {message} {
    puts "STAGE TIMING FAIL: $message"
    exit 1
}

set out $::env(STAGE_OUT)
file mkdir $out
read_db $::env(STAGE_DB)
read_libraries {slow SS}
apply_settings

# CONSTRAINTS
# A database with a clock tree (STAGE_TREE = 1) is timed with propagated clocks.
set has_tree [expr {[info exists ::env(STAGE_TREE)] && $::env(STAGE_TREE)}]
if {$has_tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ENDPOINTS
set margin [expr {[info exists ::env(STAGE_MARGIN_PS)] ? $::env(STAGE_MARGIN_PS) : 100.0}]
set endpoints [open $out/endpoints.tsv w]
puts $endpoints "side\tslack\tendpoint\tstartpoint\tlaunch\tcapture"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    puts $endpoints [join [list setup [format %.2f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
    incr count
}
close $endpoints

set summary [open $out/summary.txt w]
puts $summary "stage [file rootname [file tail $::env(STAGE_DB)]]"
puts $summary "propagated_clocks $has_tree"
set file $out/worst.tmp
report_worst_slack -max -digits 2 > $file
set handle [open $file]
set text [read $handle]
close $handle
file delete $file
if {![regexp {worst slack(?: max)? (-?[0-9.]+)} $text -> worst]} { fail "cannot read the worst slack: $text" }
puts $summary "setup_wns $worst"
puts $summary "setup_endpoints_under_margin $count"
puts $summary "margin_ps $margin"
close $summary
puts "STAGE TIMING DONE: $count endpoints under $margin ps into $out"
