# Reports chosen endpoints in full, clock paths expanded, with slew, capacitance and fanout, in one
# of two sessions, so that the two can be compared arc by arc (scripts/path_compare.py):
#   PATH_SESSION=flow     the flow's timing session, as scripts/time_corner.tcl sets it up (run in
#                         the layout tool, with TIME_DB, TIME_SPEF, TIME_SDC, TIME_CORNER and
#                         optionally TIME_COUPLING).
#   PATH_SESSION=signoff  the inputs that a sign-off timing script names (PATH_SIGNOFF_SCRIPT, its
#                         libraries, database, SPEF, constraints and settings), read in that
#                         script's order: libraries, database, SPEF, constraints, propagated
#                         clocks, on-chip variation, recovery and gated-clock checks, SPEF again.
#                         Run in OpenROAD.
# PATH_ENDPOINTS is a file of lines "setup PIN" or "hold PIN"; the reports go to PATH_OUT.

proc fail {message} {
    puts "PATH REPORT FAIL: $message"
    exit 1
}

set session $::env(PATH_SESSION)
set out $::env(PATH_OUT)
file mkdir $out
set root [pwd]

if {$session eq "flow"} {
    source flow/setup.tcl
    read_db $::env(TIME_DB)
    if {[info exists ::env(TIMER_HOOKS)]} { source $::env(TIMER_HOOKS) }
    if {[llength [info procs timer_tool_settings]] == 0} { fail "no timer settings in the tools' timer file" }
    timer_tool_settings
    set corner $::env(TIME_CORNER)
    read_libraries [list [dict get {SS slow TT typical FF fast} $corner] $corner]
    # TIME_COUPLING scales every coupling capacitance, as in scripts/time_corner.tcl (1 unless given).
    set coupling [expr {[info exists ::env(TIME_COUPLING)] ? $::env(TIME_COUPLING) : 1}]
    read_spef -coupling_reduction_factor $coupling $::env(TIME_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(TIME_SDC)
} elseif {$session eq "signoff"} {
    # The sign-off's script names its inputs in lines "set ::so::NAME VALUE"; only those are read.
    set script $::env(PATH_SIGNOFF_SCRIPT)
    if {![file exists $script]} { fail "$script is missing" }
    namespace eval ::so {}
    set handle [open $script]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line -> name]} {
            eval $line
            lappend names $name
        }
    }
    close $handle
    foreach name {libs odb spef sdc vars root} {
        if {$name ni $names} { fail "$script names no ::so::$name" }
    }
    file copy -force $script $out/signoff_sta.tcl
    suppress_message STA 1212
    foreach lib $::so::libs { read_liberty $lib }
    read_db $::so::odb
    proc read_parasitics {} {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
        read_spef $::so::spef
        sta::set_path_divider /
    }
    read_parasitics
    set ::clock_tree_built 1
    dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
    cd $::so::root
    foreach file $::so::sdc { source $file }
    cd $root
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_parasitics
} else {
    fail "PATH_SESSION is $session, not flow or signoff"
}

set handle [open $::env(PATH_ENDPOINTS)]
set count 0
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line side pin
    set pins [get_pins -quiet $pin]
    if {[llength $pins] == 0} { set pins [get_ports -quiet $pin] }
    if {[llength $pins] == 0} { fail "no pin or port $pin" }
    set delay [dict get {setup max hold min} $side]
    incr count
    report_checks -path_delay $delay -to $pins -format full_clock_expanded -fields {slew cap fanout input_pins} \
        -digits 4 > $out/${side}_$count.rpt
    puts "PATH REPORT: $side $pin into $out/${side}_$count.rpt"
}
close $handle
if {$count == 0} { fail "no endpoint in $::env(PATH_ENDPOINTS)" }
puts "PATH REPORT DONE: $count endpoints in the $session session"
