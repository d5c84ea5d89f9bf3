# CLOCK BALANCE FOR THE KIT-UPDATE ECO
# Run from the project's root with ECO_DIR set, before flow/eco.tcl. The frozen layout is timed at
# the slow corner with its extraction at the updated rules (ECO_DIR/before.spef), where the update's
# wire capacitance spreads the clk_core arrivals wider than the frozen tree was built for. While
# the spread of the late or of the early arrivals over every register and memory clock pin is
# over ECO_SKEW_TARGET_PS, the clock buffer or inverter nearest above the latest clock pin that
# is still LVT takes its SLVT twin, which has the same footprint and pins, so that no cell moves
# and no wire changes. A swap that does not narrow the spread is taken back. The swaps are written
# to ECO_DIR/clock_swaps.txt for flow/eco.tcl to apply.
source flow/setup.tcl
set ::clock_tree_built 1
set eco $::env(ECO_DIR)
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final.odb"}]
set target [expr {[info exists ::env(ECO_SKEW_TARGET_PS)] ? $::env(ECO_SKEW_TARGET_PS) : 33.0}]
set clock clk_core

read_db $start
read_libraries {slow SS}
if {[info exists ::env(TIMER_HOOKS)]} { source $::env(TIMER_HOOKS) }
if {[llength [info procs timer_tool_settings]] == 0} { error "CLOCK BALANCE FAIL: no timer settings in the hook file" }
timer_tool_settings
read_spef $eco/before.spef
read_sdc constraints/dcu_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# SINKS
# The same pins as make check-skew reads: every clk_core register's clock pin and every memory's.
set registers {}
foreach register [all_registers -clock $clock -edge_triggered] {
    if {![string match fake* [get_property $register ref_name]]} { lappend registers $register }
}
set sinks [concat [get_pins -of_objects $registers -filter "is_register_clock == 1"] \
                  [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock == 1"]]
if {[llength $sinks] == 0} { error "CLOCK BALANCE FAIL: no clock pins on $clock" }

# Early and late spreads and the latest pin of each.
proc spreads {} {
    set result {}
    foreach kind {max min} {
        set low 1e9
        set high -1e9
        set latest ""
        foreach pin $::sinks {
            set arrival [get_property $pin arrival_${kind}_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "CLOCK BALANCE FAIL: no arrival at [get_full_name $pin]"
            }
            if {$arrival < $low} { set low $arrival }
            if {$arrival > $high} { set high $arrival; set latest [get_full_name $pin] }
        }
        lappend result [expr {$high - $low}] $latest
    }
    return $result
}

# The buffers and inverters above a clock pin, nearest first, up to the first clock gate.
proc drivers_above {pin_name} {
    set chain {}
    set iterm [$::block findITerm $pin_name]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set iterm "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set iterm $input }
        }
    }
    return $chain
}

set report [open $eco/clock_swaps.txt w]
lassign [spreads] late late_pin early early_pin
puts [format "clock balance: %s at SS with the updated rules, late spread %.1f ps, early spread %.1f ps, target %.1f ps" \
    $clock $late $early $target]
set tried {}
set swaps 0
while {max($late, $early) > $target} {
    set pin [expr {$late >= $early ? $late_pin : $early_pin}]
    set candidate ""
    foreach inst [drivers_above $pin] {
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        set candidate [list $inst $master [$twin getName]]
        break
    }
    if {$candidate eq ""} {
        puts "clock balance: no LVT buffer or inverter left above $pin"
        break
    }
    lassign $candidate inst old new
    dict set tried [$inst getName] 1
    $inst swapMaster [$db findMaster $new]
    lassign [spreads] new_late new_late_pin new_early new_early_pin
    if {max($new_late, $new_early) >= max($late, $early)} {
        $inst swapMaster [$db findMaster $old]
        puts [format "clock balance: %s %s to %s taken back (%.1f / %.1f ps)" [$inst getName] $old $new $new_late $new_early]
        lassign [spreads] late late_pin early early_pin
        continue
    }
    puts $report "[$inst getName] $old $new"
    incr swaps
    puts [format "clock balance: %s %s to %s, late %.1f ps, early %.1f ps" [$inst getName] $old $new $new_late $new_early]
    lassign [list $new_late $new_late_pin $new_early $new_early_pin] late late_pin early early_pin
}
close $report
puts [format "CLOCK BALANCE DONE: %d swaps, late spread %.1f ps, early spread %.1f ps at SS" $swaps $late $early]
