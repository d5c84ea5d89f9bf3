source flow/setup.tcl
set ::clock_tree_built 1
set start $::env(RESET_ECO_START)
set out $::env(RESET_ECO_DIR)
set kit $::env(KIT_DIR)
file mkdir $out/reports

# DESIGN AND LIBRARIES
read_db $start
read_libraries {slow SS typical TT fast FF}
apply_settings
source $kit/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc find_register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $name} { return $inst }
    }
    error "RESET ECO FAIL: no register $name"
}

# The driver of a net behind any buffers, hold cells and inverters, and how many of them invert.
proc trace_back {net} {
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return [list $net NULL $inversions] }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master kind]} { return [list $net $driver $inversions] }
        if {$kind eq "INV"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set cells_before [cell_state]

# REGISTERS AND POLARITIES
# Each register of the reset synchronizer holds its RTL value or its inverse, as synthesis chose.
# The count of inversions from rst_core_n through sync1, sync2, tree1 and tree2 (each link adds
# the inversion of QN) gives which, so that the sense of tree1/QN (rst_next) and of every net of
# the reset tree behind tree2/QN (rst) is known.
set ready [find_register {u_ingress.tready$_DFF_P_}]
set chain [lmap name {sync1 sync2 tree1 tree2} { find_register "u_reset_core.${name}\$_DFF_P_" }]
lassign $chain sync1 sync2 tree1 tree2

lassign [trace_back [[$sync1 findITerm D] getNet]] port_net driver count
if {$driver ne "NULL" || [lsearch -exact [lmap bterm [$port_net getBTerms] { $bterm getName }] rst_core_n] < 0} {
    error "RESET ECO FAIL: [plain_name $sync1]/D is not driven from rst_core_n"
}
# stored = RTL value XOR flip: sync1 = rst_n, sync2 = sync1, tree1 = NOT sync2, tree2 = tree1.
set flip [expr {$count % 2}]
foreach {from to rtl_inverts} [list $sync1 $sync2 0 $sync2 $tree1 1 $tree1 $tree2 0] {
    lassign [trace_back [[$to findITerm D] getNet]] - driver count
    if {$driver eq "NULL" || [$driver getInst] ne $from || [[$driver getMTerm] getName] ne "QN"} {
        error "RESET ECO FAIL: [plain_name $to]/D is not driven from [plain_name $from]/QN"
    }
    set flip [expr {($flip + 1 + $count + $rtl_inverts) % 2}]
    dict set flips [$to getName] $flip
}
# A QN pin carries NOT stored, so it is active low for its RTL value when the register holds that
# value itself.
set next_active_low [expr {[dict get $flips [$tree1 getName]] == 0}]
set reset_qn_active_low [expr {[dict get $flips [$tree2 getName]] == 0}]
set tree1_net [[$tree1 findITerm QN] getNet]
set tree2_qn [$tree2 findITerm QN]

# RESET TERM OF THE READY REGISTER
# The fix replaces rst by (rst | rst_next) in the ready register's next state. Synthesis folds
# rst into that cone, and rst must reach it at exactly one gate pin, so the patch goes on that
# pin and leaves the data paths into the register as they are. The pin is found by walking the
# cone back from D to registers and ports, through buffers and inverters.
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

set reset_pins {}
set queue [list [[$ready findITerm D] getNet]]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 5000} { error "RESET ECO FAIL: the ready register's cone has over 5000 nets" }
    lassign [trace_back $net] - driver -
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [trace_back [$iterm getNet]] - source inversions
        if {$source ne "NULL" && $source eq $tree2_qn} {
            lappend reset_pins [list $iterm $inversions]
        } else {
            lappend queue [$iterm getNet]
        }
    }
}
if {[llength $reset_pins] != 1} {
    error "RESET ECO FAIL: rst reaches the ready register's cone at [llength $reset_pins] pins, not one"
}
lassign [lindex $reset_pins 0] reset_pin reset_inversions
set pin_active_low [expr {($reset_qn_active_low + $reset_inversions) % 2}]

# With rst active low at the pin and tree1/QN active low for rst_next, the pin takes the AND of
# both; with both active high, their OR. Other senses would need an inverter and stop the ECO.
if {$pin_active_low && $next_active_low} {
    set gate_kind and2
} elseif {!$pin_active_low && !$next_active_low} {
    set gate_kind or2
} else {
    error "RESET ECO FAIL: rst is active [expr {$pin_active_low ? "low" : "high"}] at the pin and rst_next active [expr {$next_active_low ? "low" : "high"}] on tree1/QN"
}
set reset_net [$reset_pin getNet]
set reset_inst [$reset_pin getInst]
puts "reset ECO: rst reaches [plain_name $reset_inst]/[[$reset_pin getMTerm] getName] on [$reset_net getName],\
active [expr {$pin_active_low ? "low" : "high"}]; a spare [string toupper $gate_kind] takes it with tree1/QN ([$tree1_net getName])"

# SPARES
# A spare is free while its output is open and every input is on a spare tie net.
proc free_spares {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} { set free 0 }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# The gate nearest the pin's cell, and buffers taken greedily towards it, each the free one within
# reach that comes nearest the gate, so that no segment is longer than the reach. tree1 itself
# drives only a short first segment to the nearest free buffer, since a small flop on a long wire
# would give a slow edge. The reach covers the 118 um from the notch to the lane 6 cluster.
set first_reach [expr {round(30.0 * $dbu)}]
set reach [expr {round(120.0 * $dbu)}]
set target [centre $reset_inst]
set gate ""
foreach inst [free_spares spare_*_${gate_kind}_*] {
    if {$gate eq "" || [distance [centre $inst] $target] < [distance [centre $gate] $target]} { set gate $inst }
}
if {$gate eq ""} { error "RESET ECO FAIL: no free spare [string toupper $gate_kind]" }
set gate_point [centre $gate]

set buffers {}
set point [centre $tree1]
set pool [free_spares spare_*_buf_*]
while {[llength $buffers] == 0 || [distance $point $gate_point] > $reach} {
    set first [expr {[llength $buffers] == 0}]
    set best ""
    foreach inst $pool {
        set here [centre $inst]
        if {$first} {
            if {[distance $point $here] > $first_reach} continue
            if {$best eq "" || [distance $point $here] < [distance $point [centre $best]]} { set best $inst }
            continue
        }
        if {[distance $point $here] > $reach} continue
        if {[distance $here $gate_point] >= [distance $point $gate_point]} continue
        if {$best eq "" || [distance $here $gate_point] < [distance [centre $best] $gate_point]} { set best $inst }
    }
    if {$best eq ""} { error "RESET ECO FAIL: no free spare buffer within reach of [expr {double([lindex $point 0]) / $dbu}], [expr {double([lindex $point 1]) / $dbu}] um" }
    lappend buffers $best
    set pool [lsearch -all -inline -not -exact $pool $best]
    set point [centre $best]
}

# RECONNECTION
# The spares' inputs leave their tie nets, and the wires of every net whose pins change are
# destroyed, so that the router routes them again and nothing else.
global_route -start_incremental
set touched [dict create [$tree1_net getName] 1 [$reset_net getName] 1]
set taken [concat $buffers [list $gate]]
foreach inst $taken {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        $net setDoNotTouch 0
        dict set touched [$net getName] 1
        $iterm disconnect
    }
}

set net $tree1_net
set index 0
foreach inst $buffers {
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block reset_entry_$index]
    [$inst findITerm Y] connect $net
    dict set touched [$net getName] 1
    incr index
}
[$gate findITerm B] connect $net
[$gate findITerm A] connect $reset_net
$reset_pin disconnect
set gated_net [odb::dbNet_create $block reset_entry_gated]
[$gate findITerm Y] connect $gated_net
$reset_pin connect $gated_net
dict set touched [$gated_net getName] 1

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set report [open $out/reports/reset_eco_spares.txt w]
puts $report "role\tspare\tmaster\tx_um\ty_um"
set role 0
foreach inst $taken {
    lassign [$inst getLocation] x y
    set name [expr {$inst eq $gate ? "gate" : "repeater [incr role]"}]
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts "reset ECO: [llength $buffers] spare buffers and [$gate getName] taken, [dict size $touched] nets to route"

# ROUTE
global_route -end_incremental
file delete $out/reports/reset_eco_drc.rpt
detailed_route -output_drc $out/reports/reset_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $out/reports/reset_eco_drc.rpt]} { error "RESET ECO FAIL: the router wrote no violation report" }
set drc_file [open $out/reports/reset_eco_drc.rpt]
set drc_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
# No diode can be added in metal, so an antenna violation stops the ECO.
set antenna_violations [check_antennas -report_file $out/reports/reset_eco_antennas.txt]
if {![string is integer -strict $antenna_violations]} { error "RESET ECO FAIL: the antenna check gave no count" }

# BASE LAYERS
# Every cell, fill included, keeps its master, place and orientation.
set cells_after [cell_state]
set changed {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} { lappend changed $name }
}
set summary [open $out/reports/reset_eco_summary.txt w]
puts $summary "spares taken: [llength $taken]"
puts $summary "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $summary "rerouted $name" }
puts $summary "cells changed or removed: [llength $changed]"
puts $summary "router violations: $drc_violations"
puts $summary "antenna violations: $antenna_violations"
close $summary

# NETLIST
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $out/final.v
write_db $out/final.odb
write_def $out/final.def

set failures {}
if {[llength $changed] > 0} { lappend failures "[llength $changed] cells changed or removed ([lrange $changed 0 4])" }
if {[dict size $cells_after] != [dict size $cells_before]} { lappend failures "cell count [dict size $cells_before] to [dict size $cells_after]" }
if {$drc_violations > 0} { lappend failures "$drc_violations router violations" }
if {$antenna_violations > 0} { lappend failures "$antenna_violations antenna violations" }
if {[llength $failures] > 0} { error "RESET ECO FAIL: [join $failures {; }]" }
puts "RESET ECO PASS"
