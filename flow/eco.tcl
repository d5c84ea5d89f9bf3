source flow/setup.tcl
set ::clock_tree_built 1
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set eco $::env(ECO_DIR)
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/final.odb"}]
file mkdir $eco/reports

# DESIGN AND LIBRARIES
read_db $start
read_libraries {slow SS typical TT fast FF}
apply_settings

# TIMER
# The repair reads the timer as sign-off does, with the settings of the tools' hook file.
if {[info exists ::env(TIMER_HOOKS)]} { source $::env(TIMER_HOOKS) }
if {[llength [info procs timer_tool_settings]] == 0} { error "ECO FAIL: no timer settings in the hook file" }
timer_tool_settings

# KIT UPDATE
# The updated wire RC takes the place of the platform's for M1 to M7. M8 and M9 keep the
# values that apply_settings gave them, since the update leaves them out.
source $kit/setRC.tcl
set banned {}
set banned_file [open $kit/banned.txt]
foreach line [split [read $banned_file] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} { lappend banned $name }
}
close $banned_file
if {[llength $banned] == 0} {
    error "$kit/banned.txt lists no master"
}
foreach name $banned {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        error "$kit/banned.txt names $name, which no library holds"
    }
}
set banned_libcells [get_lib_cells $banned]
set_dont_use $banned_libcells
puts "banned masters: [llength $banned] listed, [llength $banned_libcells] library cells barred over all corners"

# TIMING AT THE NEW RC
# The frozen layout was extracted with the updated rules and timed one mode and corner a session,
# as sign-off times it (ECO_TIMING). The repair acts only on what that timing shows under its
# margins. Setup keeps 10 ps for the rerouted nets' coupling, which the update does not model.
# Hold keeps 6 ps, since flat timing at the parent can read hold inside the block a few ps worse
# than the block alone.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 10.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 6.0}]
set timing_dir $::env(ECO_TIMING)
set setup_ends {}
set setup_slack {}
set hold_ends {}
set electrical_before 0
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set session $timing_dir/${mode}_$corner
        foreach file {summary.txt endpoints.tsv} {
            if {![file exists $session/$file]} { error "ECO FAIL: $session/$file is missing" }
        }
        set handle [open $session/summary.txt]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^(slew|cap|fanout)_violators (\d+)$} $line -> kind count]} {
                incr electrical_before $count
            }
        }
        close $handle
        set handle [open $session/endpoints.tsv]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] side slack endpoint
            if {$side eq "setup" && $slack < $setup_margin} { dict set setup_ends $endpoint 1 }
            if {$side eq "setup" && (![dict exists $setup_slack $endpoint] || $slack < [dict get $setup_slack $endpoint])} {
                dict set setup_slack $endpoint $slack
            }
            if {$side eq "hold" && $slack < $hold_margin} { dict set hold_ends $endpoint 1 }
        }
        close $handle
    }
}

# CROSSTALK BOUND ON HOLD
# The frozen layout at the updated rules was also timed at the fast corner with every coupling
# capacitance left out (ECO_BOUND). An endpoint that goes negative there gets a delay cell in front
# of it, where its setup slack can take the cell.
source flow/bound_hold.tcl
set bound_margin 0.0
set bound_ends [bound_hold_endpoints $::env(ECO_BOUND) $bound_margin]
puts "crosstalk bound on hold: [dict size $bound_ends] endpoints under $bound_margin ps"

set under_setup [dict size $setup_ends]
set under_hold [dict size $hold_ends]
puts "before the repair: $under_setup setup and $under_hold hold endpoints under the margins,\
$electrical_before slew, capacitance and fanout violators"

# SNAPSHOT
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} { continue }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# BANNED MASTERS
# Each banned instance takes the nearest allowed master of the same function and pins: an
# SLVT register the LVT one of the same name, an xp33 gate the next drive of its own Vt.
set sizes_after_xp33 {xp5 xp67 x1 x1p5 x2}
proc replacement {master} {
    set lib_master [lindex [get_lib_cells */$master] 0]
    set candidates {}
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        lappend candidates ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R
    }
    if {[regexp {^(.*)xp33(_ASAP7_75t_.*)$} $master -> base suffix]} {
        foreach size $::sizes_after_xp33 { lappend candidates $base$size$suffix }
    }
    foreach candidate $candidates {
        if {[lsearch -exact $::banned $candidate] >= 0} { continue }
        set lib_candidate [lindex [get_lib_cells -quiet */$candidate] 0]
        if {$lib_candidate eq "" || [get_property $lib_candidate dont_use]} { continue }
        if {[sta::equiv_cells $lib_master $lib_candidate]} { return $candidate }
    }
    return ""
}

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::banned [[$inst getMaster] getName]] >= 0} { lappend found $inst }
    }
    return $found
}

# REPAIR TIMING
# The repair session reads both modes' constraints at every corner. The kit has one set of
# extraction rules, so one SPEF serves every scene. Read for named corners only, it would leave
# the shift scenes without parasitics.
proc corner_libraries {tag} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                        AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
        }
    }
    lappend files $::platform/lib/NLDM/fakeram7_2048x39.lib $::platform/lib/NLDM/fakeregfile_64x64.lib
    return $files
}

proc read_timing {} {
    set_mode func
    set_mode shift
    foreach {corner tag} {slow SS typical TT fast FF} {
        define_scene shift_$corner -mode shift -liberty [corner_libraries $tag]
    }
    set_mode func
    read_spef $::eco/before.spef

    # The port budgets count from the mean clock arrival, so the constraints are read once the
    # clock nets have their extracted wires, and the output loads are timed only after the
    # parasitics are read again.
    read_sdc -mode func constraints/dcu_func.sdc
    read_sdc -mode shift constraints/dcu_shift.sdc
    read_spef $::eco/before.spef
}

# REPLACEMENT
set cells_before [snapshot]
set pins_before [net_pins]
set repair [expr {$under_setup + $under_hold + $electrical_before > 0}]
set replace_list [banned_instances]
set edits [expr {$repair || [llength $replace_list] > 0 || [dict size $bound_ends] > 0}]
if {$edits} {
    # Fillers are taken out before the first edit and put back after the repair.
    remove_fillers
    global_route -start_incremental
}
sta::make_equiv_cells [get_libs *]
set replaced 0
set unreplaced {}
set replacements [open $eco/reports/eco_banned.txt w]
foreach inst $replace_list {
    set old [[$inst getMaster] getName]
    set new [replacement $old]
    if {$new eq ""} {
        lappend unreplaced "[$inst getName] ($old)"
        continue
    }
    replace_cell [$inst getName] $new
    puts $replacements "[$inst getName] $old $new"
    incr replaced
}
close $replacements
puts "replaced $replaced banned instances"
if {[llength $unreplaced] > 0} {
    error "no allowed master for [llength $unreplaced] banned instances: [join [lrange $unreplaced 0 9] {, }]"
}

# CLOCK BALANCE
# The clock buffers that the balance session chose at the updated rules (flow/eco_clock.tcl) take
# their SLVT twins. A twin has the same footprint and pins, so the cell stays where it stands and
# its nets keep their wires.
set clock_swapped {}
set handle [open $eco/clock_swaps.txt]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name old new
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
        error "ECO FAIL: clock balance names $name as $old, which the frozen layout does not hold"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    dict set clock_swapped $name 1
}
close $handle
puts "clock balance: [dict size $clock_swapped] clock buffers swapped to their SLVT twins"

# REPAIR
# The clock network is held as built, so its nets and the cells that drive them are set
# dont_touch for the repair and freed again before routing. Cells that the repair leaves as they
# are stay where they stand.
if {$repair} {
    read_timing
    set clock_nets {}
    set clock_cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
        }
    }
    set clock_cells [lsort -unique $clock_cells]
    foreach net $clock_nets { $net setDoNotTouch 1 }
    foreach inst $clock_cells { $inst setDoNotTouch 1 }
    puts "clock network held: [llength $clock_nets] nets, [llength $clock_cells] cells"

    # Hold cells go only where an endpoint misses its margin, and take no setup slack below the
    # setup margin, so that the memory control broadcast from the configuration unit keeps it.
    if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
    if {[info exists ::env(ECO_HOOKS)]} { source $::env(ECO_HOOKS) }
    if {[llength [info procs eco_repair_tool_settings]]} { eco_repair_tool_settings }
    set hold_options [expr {[info exists hold_repair_tool_options] ? $hold_repair_tool_options : {}}]
    set setup_options [expr {[info exists setup_repair_tool_options] ? $setup_repair_tool_options : {}}]
    if {$electrical_before > 0} {
        repair_design_with_test_inputs
    }
    if {$under_setup > 0} {
        repair_timing -setup -setup_margin $setup_margin {*}$setup_options
    }
    if {$under_hold > 0} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
    }

    # Hold repair can leave a delay cell on a heavy load, such as a group of memory pins, so the
    # slew and capacitance limits are repaired once more.
    set design_options [expr {[info exists design_repair_tool_options] ? $design_repair_tool_options : {}}]
    repair_design {*}$design_options

    foreach net $clock_nets { $net setDoNotTouch 0 }
    foreach inst $clock_cells { $inst setDoNotTouch 0 }
}

# Each endpoint under the crosstalk bound gets one delay cell, sized to its deficit, in front of
# its pin, where its setup slack at the new RC can take the cell.
set padded [open $eco/reports/eco_crosstalk_hold.txt w]
set bound_padded 0
dict for {endpoint slack} $bound_ends {
    set setup [expr {[dict exists $setup_slack $endpoint] ? [dict get $setup_slack $endpoint] : 100.0}]
    set bound_cell [bound_hold_cell $slack $setup]
    if {$bound_cell eq ""} {
        puts $padded "$endpoint $slack left: setup slack $setup ps"
        continue
    }
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        puts $padded "$endpoint $slack left: not a cell pin"
        continue
    }
    set cell [insert_buffer -buffer_cell $bound_cell -load_pins $pin -buffer_name xtalk_hold -net_name xtalk_hold]
    set name [expr {[catch {get_full_name $cell} full] ? [$cell getName] : $full}]
    puts $padded "$endpoint $slack $name $bound_cell"
    incr bound_padded
}
close $padded
puts "crosstalk bound on hold: $bound_padded delay cells inserted for [dict size $bound_ends] endpoints"

if {$edits} {
    # The repair can shift a cell that it resizes, so each frozen cell of an unchanged width is put
    # back where it stood and locked while the new cells are placed. A cell whose width changed
    # cannot go back without overlap, so the ECO stops on it.
    set status {}
    set widened {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} { continue }
        lassign [dict get $cells_before $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            if {[[[ord::get_db] findMaster $master] getWidth] != [[$inst getMaster] getWidth]} {
                lappend widened "$name ($master to [[$inst getMaster] getName])"
                continue
            }
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    if {[llength $widened] > 0} {
        error "ECO FAIL: [llength $widened] frozen cells changed width and moved: [join [lrange $widened 0 4] {, }]"
    }
    detailed_placement
    dict for {name placement} $status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $placement
    }
    check_placement
}

# CHANGES
set cells_after [snapshot]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $cell 0]} { lappend resized $name }
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} { lappend moved $name }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}

# A net is routed again where its pins changed or where a cell on it was resized or moved.
set pins_after [net_pins]
set touched {}
foreach name [concat $added $resized $moved] {
    if {[dict exists $clock_swapped $name] && [lsearch -exact $moved $name] < 0} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
# A repair step that the tool takes back can leave a net without its detailed wires, so every
# signal net without wires is routed again too.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched [$net getName] 1
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}

set changes [open $eco/reports/eco_changes.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts $changes "cells $kind: [llength $names]"
    puts "cells $kind: [llength $names]"
}
puts $changes "nets rerouted: $rerouted"
puts "nets rerouted: $rerouted"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] { puts $changes "$kind $name" }
}
close $changes

# The frozen layout's cells stay where they are: the ECO adds and resizes, and never moves or
# removes one.
if {[llength $moved] > 0 || [llength $removed] > 0} {
    error "ECO FAIL: [llength $moved] cells moved and [llength $removed] removed ([lrange [concat $moved $removed] 0 4])"
}

# INCREMENTAL ROUTE
# With no cell changed, the frozen routing stands as it is.
set drc_violations 0
if {$edits} {
    global_route -end_incremental

    set fillers {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    global_connect

    file delete $eco/reports/eco_drc.rpt
    detailed_route -output_drc $eco/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    if {![file exists $eco/reports/eco_drc.rpt]} {
        error "the router wrote no violation report"
    }
    set drc_file [open $eco/reports/eco_drc.rpt]
    set drc_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}
puts "router violations: $drc_violations"
report_design_area > $eco/reports/eco_area.txt
set banned_left [llength [banned_instances]]

set summary [open $eco/reports/eco_summary.txt w]
puts $summary "endpoints under the setup margin of $setup_margin ps before: $under_setup"
puts $summary "endpoints under the hold margin of $hold_margin ps before: $under_hold"
puts $summary "slew, capacitance and fanout violators before: $electrical_before"
puts $summary "banned instances replaced: $replaced"
puts $summary "banned instances left: $banned_left"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts $summary "cells $kind: [llength $names]"
}
puts $summary "nets rerouted: $rerouted"
puts $summary "router violations: $drc_violations"
close $summary

# NETLIST
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $eco/final.v
write_db $eco/final.odb
write_def $eco/final.def

# ECO CHECKS
# Timing after the ECO is checked on its own extraction, one mode and corner a session.
set failures {}
if {$banned_left > 0} { lappend failures "$banned_left banned instances left" }
if {$drc_violations > 0} { lappend failures "$drc_violations router violations" }
if {[llength $failures] > 0} {
    error "ECO FAIL: [join $failures {; }]"
}
puts "ECO PASS"
