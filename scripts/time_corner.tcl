# Run from the project's root with TIME_DB (or TIME_DEF), TIME_SPEF, TIME_SDC, TIME_CORNER and TIME_OUT
# set. With TIME_RULES set instead, the session extracts the layout with those rules into TIME_SPEF.
source flow/setup.tcl
set spef $::env(TIME_SPEF)

proc fail {message} {
    puts "TIME FAIL: $message"
    exit 1
}

# LAYOUT
if {[info exists ::env(TIME_DB)]} {
    read_db $::env(TIME_DB)
} else {
    read_technology
    read_def $::env(TIME_DEF)
}

# EXTRACTION
# The vias' resistance comes from the layer RC file, as ohms on the cut layers, since the
# technology LEF gives none.
if {[info exists ::env(TIME_RULES)]} {
    set rc_file [expr {[info exists ::env(TIME_LAYER_RC)] ? $::env(TIME_LAYER_RC) : "$platform/setRC.tcl"}]
    set handle [open $rc_file]
    set cuts 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $handle
    if {$cuts == 0} { fail "no via resistance in $rc_file" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TIME_RULES)
    write_spef $spef
    puts "TIME DONE: extracted with $::env(TIME_RULES) into $spef"
    exit 0
}
set corner $::env(TIME_CORNER)
set out $::env(TIME_OUT)
# The timer's settings that differ by tool are set in the tools' timer file (the inputs of a gate
# that carry one signal are read one by one, as sign-off reads them).
if {[info exists ::env(TIMER_HOOKS)]} { source $::env(TIMER_HOOKS) }
if {[llength [info procs timer_tool_settings]] == 0} { fail "no timer settings in the hook file" }
timer_tool_settings
# TIME_COUPLING is the factor on every coupling capacitance of the SPEF, which is counted as
# grounded: 1 as sign-off reads it, 2 or 0 for the crosstalk bound (make crosstalk).
set coupling [expr {[info exists ::env(TIME_COUPLING)] ? $::env(TIME_COUPLING) : 1}]
set margin [expr {[info exists ::env(TIME_MARGIN_PS)] ? $::env(TIME_MARGIN_PS) : 100.0}]
file mkdir $out

# LIBRARIES
switch $corner {
    SS { set name slow }
    TT { set name typical }
    FF { set name fast }
    default { fail "unknown corner $corner" }
}
read_libraries [list $name $corner]

# PARASITICS AND CONSTRAINTS
# The port budgets are set from the mean clock arrival, so the parasitics come first.
read_spef -coupling_reduction_factor $coupling $spef
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "[get_name $clock] is not propagated" }
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# SUMMARY
# The figures are read back from the reports, so a report that changes its form stops the run.
proc reported {pattern args} {
    set file [file join $::out report.tmp]
    {*}$args > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    if {![regexp $pattern $text -> value]} { fail "cannot read '$args': $text" }
    return $value
}
set number {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)}
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "coupling_factor $coupling"
puts $summary "setup_wns [reported "worst slack(?: max)? $number" report_worst_slack -max -digits 2]"
puts $summary "setup_tns [reported "tns(?: max)? $number" report_tns -max -digits 2]"
puts $summary "hold_wns [reported "worst slack(?: min)? $number" report_worst_slack -min -digits 2]"
puts $summary "hold_tns [reported "tns(?: min)? $number" report_tns -min -digits 2]"

# ENDPOINTS
# Every endpoint under the margin is listed with the start of its worst path.
set endpoints [open $out/endpoints.tsv w]
puts $endpoints "side\tslack\tendpoint\tstartpoint\tlaunch\tcapture"
foreach side {max min} label {setup hold} {
    set count 0
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        set start [get_property $path_end startpoint]
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        puts $endpoints [join [list $label [format %.2f [get_property $path_end slack]] \
            [get_full_name [get_property $path_end endpoint]] [get_full_name $start] \
            [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
        incr count
    }
    puts $summary "${label}_endpoints_under_margin $count"
}
close $endpoints
puts $summary "margin_ps $margin"

# ELECTRICAL
puts $summary "slew_violators [sta::max_slew_violation_count]"
puts $summary "cap_violators [sta::max_capacitance_violation_count]"
puts $summary "fanout_violators [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -violators -no_line_splits -digits 2 > $out/electrical.txt

# CLOCKS
# The timer's skew pairs every launch and capture pin, clock gates included. The spread of
# arrival over the register and memory clock pins is the figure that the skew limit means.
report_clock_skew -setup -digits 2 > $out/skew.txt
report_clock_skew -hold -digits 2 >> $out/skew.txt
foreach clock {clk_core clk_tel} {
    set sinks {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        if {[string match fake* [get_property $register ref_name]]} {
            lappend sinks {*}[get_pins -of_objects $register -filter "is_clock == 1"]
        } else {
            lappend sinks {*}[get_pins -of_objects $register -filter "is_register_clock == 1"]
        }
    }
    if {[llength $sinks] == 0} { fail "no clock pins on $clock" }
    foreach kind {max min} edge {late early} {
        set arrivals [lmap pin $sinks { get_property $pin arrival_${kind}_rise }]
        foreach arrival $arrivals {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} { fail "no $edge arrival on $clock" }
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
        puts $summary [format "sinks_%s_%s %d latency %.2f to %.2f mean %.2f spread %.2f" \
            $edge $clock [llength $sinks] $low $high $mean [expr {$high - $low}]]
    }

    # The port budgets count from this arrival (the registers' mean, midway between early and late).
    puts $summary [format "mean_arrival_%s %.2f" $clock [mean_clock_arrival $clock]]
}
foreach clock {clk_core clk_tel} {
    foreach side {setup hold} {
        set skew [reported "$number\\s+$side skew" report_clock_skew -$side -clock [get_clocks $clock] -digits 2]
        puts $summary "skew_${side}_$clock $skew"
    }
}

# PATHS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $out/paths.txt

# SELECTED PATH
# A path named by its start and end pins (TIME_FROM, TIME_TO) is reported on its own, with its
# slack in the summary, so that a path that an ECO made can be followed at every corner.
if {[info exists ::env(TIME_FROM)] && [info exists ::env(TIME_TO)]} {
    set from [get_pins -quiet $::env(TIME_FROM)]
    set to [get_pins -quiet $::env(TIME_TO)]
    if {[llength $from] != 1 || [llength $to] != 1} { fail "no pin for $::env(TIME_FROM) or $::env(TIME_TO)" }
    foreach side {max min} label {setup hold} {
        set ends [find_timing_paths -from $from -to $to -path_delay $side]
        if {[llength $ends] != 1} { fail "no $label path from $::env(TIME_FROM) to $::env(TIME_TO)" }
        puts $summary [format "selected_%s %.2f" $label [get_property [lindex $ends 0] slack]]
    }
    report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 1 > $out/selected.txt
    report_checks -from $from -to $to -path_delay min -fields {slew cap fanout} -digits 1 >> $out/selected.txt
}
close $summary
puts "TIME DONE: $corner [file tail $::env(TIME_SDC)] into $out"
