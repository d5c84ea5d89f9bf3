source flow/setup.tcl
read_stage place
file mkdir $build/reports
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ENTRY
# Both clock pins sit at the bottom of the notch, about 170 um below the band. A buffer next to
# each pin drives that wire, so that the root of the tree sees a sharp edge.
foreach clock {clk_core clk_tel} {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin yMax] / double($dbu) + 4.0}]
    set entry($clock) [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $clock -location [list $x $y] \
        -buffer_name ${clock}_entry -net_name ${clock}_entry]
}

# BAND CENTRE
# The band lies between the two rows of coefficient memories, and the notch is the gap in the
# south row above the clock pin.
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
set clock_pin [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set notch_west [$core xMin]
set notch_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} { continue }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
        if {[$box xMax] <= $pin_x} { set notch_west [expr {max($notch_west, [$box xMax])}] }
        if {[$box xMin] >= $pin_x} { set notch_east [expr {min($notch_east, [$box xMin])}] }
    } elseif {[$box yMax] == [$core yMax]} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
if {$south_top == [$core yMin] || $north_bottom == [$core yMax] || $notch_east <= $notch_west} {
    error "cannot find the band or the notch from the memory rows"
}
set centre_x [expr {($notch_west + $notch_east) / 2.0 / $dbu}]
set centre_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "band %.2f to %.2f um, notch %.2f to %.2f um, root at %.2f %.2f um" \
    [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}] \
    [expr {$notch_west / double($dbu)}] [expr {$notch_east / double($dbu)}] $centre_x $centre_y]

# RISER AND ROOT
# A repeater halfway up the notch splits the 200 um rise. The buffers are named by the tool, which
# appends a number, so they are kept by handle.
set riser_y [expr {([$clock_pin yMax] / double($dbu) + 4.0 + $centre_y) / 2.0}]
set entry_net [get_nets -of_objects [get_pins [get_full_name $entry(clk_core)]/Y]]
set riser [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $entry_net \
    -location [list $centre_x $riser_y] -buffer_name clk_core_riser -net_name clk_core_riser]
set riser_net [get_nets -of_objects [get_pins [get_full_name $riser]/Y]]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $riser_net \
    -location [list $centre_x $centre_y] -buffer_name clk_core_root -net_name clk_core_trunk]
set_dont_touch [list $entry(clk_core) $entry(clk_tel) $riser $root]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]

# TAPS
# The gates stand within 9 um of the root, the north lanes above it and the south lanes below, so
# that every trunk wire is a few microns long. The trunk is not rebuilt, so every clk_core load
# must be one of these gates.
set gate_offsets {
    {g_lane\[0\].u_icg.u_cell} {-6 2}   {g_lane\[1\].u_icg.u_cell} {-3 2}
    {g_lane\[2\].u_icg.u_cell} {3 2}    {g_lane\[3\].u_icg.u_cell} {6 2}
    {g_lane\[7\].u_icg.u_cell} {-6 -2}  {g_lane\[6\].u_icg.u_cell} {-3 -2}
    {g_lane\[5\].u_icg.u_cell} {3 -2}   {g_lane\[4\].u_icg.u_cell} {6 -2}
    u_icg_west.u_cell {-9 0}          u_icg_east.u_cell {9 0}
    u_icg_basis.u_cell {-3 4}         u_icg_centre.u_cell {0 4}
    u_icg_drift.u_cell {3 4}
}
set trunk_loads {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lappend trunk_loads [[$iterm getInst] getName]
}
if {[lsort $trunk_loads] ne [lsort [dict keys $gate_offsets]]} {
    error "the trunk drives [lsort $trunk_loads], not the lane and unit gates"
}
set tap_nets {}
dict for {name offset} $gate_offsets {
    set gate [$block findInst $name]
    lassign $offset dx dy
    $gate setLocation [expr {round(($centre_x + $dx) * $dbu)}] [expr {round(($centre_y + $dy) * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend tap_nets [[$gate findITerm GCLK] getNet]
}
set_dont_touch [get_cells [dict keys $gate_offsets]]
detailed_placement

# NETS BEHIND THE GATES
# The tree builder counts the delay behind a gate into the branch above it, but a listed net's
# tree is not balanced against its parent. Fine-grain gates therefore stay unlisted and drive
# their registers directly. A gate whose registers are spread wider than 50 um is moved to their
# centre to keep its slew down. Where the net, gate included, still spans more than 70 um, it gets
# a tree of its own first, which the trees of the taps then count in.
proc pin_span {net {skip_driver 0}} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {$skip_driver && [$iterm isOutputSignal]} { continue }
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set fine_gates {}
set pending $tap_nets
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set is_clock [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {$is_clock && [string match ICG* [[$inst getMaster] getName]]} {
            lappend fine_gates $inst
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

set moved 0
foreach gate $fine_gates {
    lassign [pin_span [[$gate findITerm GCLK] getNet] 1] west south east north
    if {$east - $west + $north - $south > 50 * $dbu} {
        $gate setLocation [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]
        incr moved
    }
}
detailed_placement

set tree_nets [lmap net $tap_nets { $net getName }]
set wide_nets {}
foreach gate $fine_gates {
    set net [[$gate findITerm GCLK] getNet]
    lassign [pin_span $net] west south east north
    if {$east - $west + $north - $south > 70 * $dbu} { lappend wide_nets [$net getName] }
}

# CLK_TEL NETS
set tel_nets {}
set pending [list [[[$block findInst [get_full_name $entry(clk_tel)]] findITerm Y] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tel_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
puts "trees: [llength $tree_nets] taps and [llength $wide_nets] wide fine-grain gates on clk_core,\
    [llength $tel_nets] nets on clk_tel, $moved fine-grain gates moved"

# TREES BELOW THE TAPS
set cts_options [list -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40 -no_gate_clones]
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
if {[info exists cts_tool_options]} { lappend cts_options {*}$cts_tool_options }
if {[llength $wide_nets] > 0} {
    clock_tree_synthesis {*}$cts_options -clk_nets $wide_nets
}
clock_tree_synthesis {*}$cts_options -clk_nets [concat $tree_nets $tel_nets]

detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew_taps.txt

# BRANCH BALANCE
# The branches below the taps differ in reach, so each early branch gets a chain of buffers right
# behind its gate, where the chain stops with the branch. Branches are lined up by the middle of
# their spread at the slow corner.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend sinks {*}[branch_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend sinks [sta::find_pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

set delay_cell BUFx2_ASAP7_75t_R
set delay_step 26.0
set chains [dict create]
unset_dont_touch [get_cells [dict keys $gate_offsets]]
for {set round 1} {$round <= 4} {incr round} {
    set middles [dict create]
    dict for {name offset} $gate_offsets {
        set arrivals [lmap pin [branch_sinks [[[$block findInst $name] findITerm GCLK] getNet]] {
            get_property $pin arrival_max_rise
        }]
        set middle [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
        dict set middles $name $middle
    }
    set target [tcl::mathfunc::max {*}[dict values $middles]]
    set added 0
    dict for {name middle} $middles {
        set count [expr {int(($target - $middle + 0.25 * $delay_step) / $delay_step)}]
        set gate [$block findInst $name]
        lassign [$gate getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            set net [[$gate findITerm GCLK] getNet]
            insert_buffer -buffer_cell $delay_cell -net [$net getName] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * ($step + 1)}]] \
                -buffer_name clk_core_delay -net_name clk_core_delay
            dict incr chains $name
            incr added
        }
    }
    puts [format "balance round %d: branch middles %.1f to %.1f ps, %d buffers added" $round \
        [tcl::mathfunc::min {*}[dict values $middles]] $target $added]
    if {$added == 0} { break }
    detailed_placement
    estimate_parasitics -placement
}
set_dont_touch [get_cells [dict keys $gate_offsets]]
dict for {name count} $chains { puts "delay chain behind $name: $count buffers" }

# TIMING AFTER THE TREE
# The port budgets now count from the mean arrival at the registers, so the constraints are read
# again with the tree built.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_worst_slack -max > $build/reports/cts_timing_before.txt
report_worst_slack -min >> $build/reports/cts_timing_before.txt

repair_timing -setup
repair_timing -hold -hold_margin 20
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew >> $build/reports/cts_skew.txt
report_worst_slack -max > $build/reports/cts_timing.txt
report_tns >> $build/reports/cts_timing.txt
report_worst_slack -min >> $build/reports/cts_timing.txt
report_tns -min >> $build/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/cts_paths.txt
report_design_area > $build/reports/cts_area.txt

write_stage cts
