# Run from the project's root with SKEW_DEF, SKEW_SPEF, SKEW_SDC, SKEW_CORNER and SKEW_LIMIT_PS set.
set platform $::env(PLATFORM_DIR)
set clock clk_core
set limit $::env(SKEW_LIMIT_PS)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# CORNER
# The memories have a typical view only, which stands in at every corner as in sign-off.
set corner $::env(SKEW_CORNER)
if {[lsearch -exact {SS TT FF} $corner] < 0} {
    puts "SKEW FAIL: unknown corner $corner"
    exit 1
}
foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)

proc fail {message} {
    puts "SKEW FAIL: $message"
    exit 1
}

# SINKS
# An ideal clock gives every sink the same arrival, which would read as no skew at all.
if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
}
set unclocked [expr {[llength [all_registers -edge_triggered]] - [llength [all_registers -edge_triggered -clock [all_clocks]]]}]
if {$unclocked != 0} {
    fail "$unclocked registers have no clock"
}
set macros [get_cells -filter "ref_name =~ fake*"]
set registers {}
foreach register [all_registers -clock $clock -edge_triggered] {
    if {![string match fake* [get_property $register ref_name]]} { lappend registers $register }
}
set register_pins [get_pins -of_objects $registers -filter "is_register_clock == 1"]
set macro_pins [get_pins -of_objects $macros -filter "is_clock == 1"]
if {[llength $register_pins] == 0 || [llength $macros] == 0 || [llength $macro_pins] < [llength $macros]} {
    fail "found [llength $register_pins] register and [llength $macro_pins] macro clock pins on $clock"
}

# ARRIVALS
# Early and late arrivals are compared apart, so the spread does not hold the 5% derates.
set worst 0.0
foreach edge {late early} kind {max min} {
    set low {}
    set high {}
    foreach pin [concat $register_pins $macro_pins] {
        set arrival [get_property $pin arrival_${kind}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no $edge arrival at [get_full_name $pin]"
        }
        if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival [get_full_name $pin]] }
        if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival [get_full_name $pin]] }
    }
    set macro_arrivals [lmap pin $macro_pins { get_property $pin arrival_${kind}_rise }]
    set all_arrivals [lmap pin [concat $register_pins $macro_pins] { get_property $pin arrival_${kind}_rise }]
    set mean [expr {[::tcl::mathop::+ {*}$all_arrivals] / double([llength $all_arrivals])}]
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    puts [format "%s %s: skew %.1f ps, insertion %.1f to %.1f ps (mean %.1f), from %s to %s, macros %.1f to %.1f ps" \
        $corner $edge $skew [lindex $low 0] [lindex $high 0] $mean [lindex $low 1] [lindex $high 1] \
        [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    set worst [expr {max($worst, $skew)}]
}

# BRANCHES
# The insertion delay of each top-level gate's branch: the clock net is walked from the gate's
# output through buffers, inverters and the fine-grain gates to the register and memory clock
# pins. Every sink must fall under one gate.
proc branch_sinks {gate} {
    set sinks {}
    set queue [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $queue] > 0} {
        set queue [lassign $queue driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load is_register_clock] || [string match fake* [get_property $cell ref_name]]} {
                lappend sinks $load
            } else {
                lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $sinks
}

set gates [get_cells -filter "ref_name =~ ICG*" *u_icg*]
set counted 0
foreach gate $gates {
    set arrivals [lmap pin [branch_sinks $gate] { get_property $pin arrival_max_rise }]
    if {[llength $arrivals] == 0} {
        fail "no clock pins below [get_full_name $gate]"
    }
    incr counted [llength $arrivals]
    puts [format "%s branch %s: %d pins, late insertion %.1f ps (%.1f to %.1f)" $corner \
        [regsub {[./]u_cell$} [get_full_name $gate] ""] [llength $arrivals] \
        [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
if {$counted != [llength $register_pins] + [llength $macro_pins]} {
    fail "the [llength $gates] gates' branches hold $counted clock pins, not [expr {[llength $register_pins] + [llength $macro_pins]}]"
}

# PORT REFERENCE
# The port budgets count from the mean arrival, midway between the early and the late mean, of
# each clock's register and memory clock pins; the integration notes give it with the insertion.
proc arrival_mean {pins kind} {
    set arrivals [lmap pin $pins { get_property $pin arrival_${kind}_rise }]
    return [list [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set tel_pins [get_pins -of_objects [all_registers -clock clk_tel -edge_triggered] -filter "is_register_clock == 1"]
if {[llength $tel_pins] == 0} {
    fail "found no clk_tel register clock pins"
}
foreach name {clk_core clk_tel} pins [list [concat $register_pins $macro_pins] $tel_pins] {
    lassign [arrival_mean $pins max] late_mean late_low late_high
    lassign [arrival_mean $pins min] early_mean
    puts [format "%s %s port reference: mean arrival %.1f ps over %d clock pins, late insertion %.1f to %.1f ps (mean %.1f), early mean %.1f ps" \
        $corner $name [expr {($late_mean + $early_mean) / 2.0}] [llength $pins] $late_low $late_high $late_mean $early_mean]
}

set summary [format "%s skew %.1f ps over %d registers and %d macro clock pins, %s, limit %s ps" \
    $clock $worst [llength $register_pins] [llength $macro_pins] $corner $limit]
if {$worst > $limit} {
    fail $summary
}
puts "SKEW PASS: $summary"
