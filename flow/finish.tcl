source flow/setup.tcl
set ::clock_tree_built 1
read_stage route
file mkdir $build/reports

# REPAIR AFTER EXTRACTION
# The route stage repairs on global-route parasitics, and extraction read some paths up to 27 ps
# worse than that (runs/spares.rst). The routed layout is extracted and timed like the final one
# (FINISH_TIMING, FINISH_SPEF). Where an endpoint misses the setup margin there, timing is
# repaired on the extracted parasitics, moving no cell, and each hold endpoint under its margin
# gets one delay cell in front of its pin where its setup slack can take the cell, as does each
# endpoint under the hold side of the crosstalk bound (FINISH_BOUND). Other cells
# stay where they are, and only the changed nets are routed again.
set setup_margin [expr {[info exists ::env(FINISH_SETUP_MARGIN_PS)] ? $::env(FINISH_SETUP_MARGIN_PS) : 20.0}]
set hold_margin [expr {[info exists ::env(FINISH_HOLD_MARGIN_PS)] ? $::env(FINISH_HOLD_MARGIN_PS) : 4.0}]
set setup_room 40.0
set pads {}
set setup_slack {}
set hold_slack {}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        set file $::env(FINISH_TIMING)/${mode}_$corner/endpoints.tsv
        if {![file exists $file]} { error "FINISH FAIL: $file is missing" }
        set handle [open $file]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] side slack endpoint
            if {$side eq "hold" && $slack < $hold_margin} { dict set pads $endpoint HB1xp67_ASAP7_75t_R }
            if {$side eq "hold" && (![dict exists $hold_slack $endpoint] || $slack < [dict get $hold_slack $endpoint])} {
                dict set hold_slack $endpoint $slack
            }
            if {$side eq "setup" && (![dict exists $setup_slack $endpoint] || $slack < [dict get $setup_slack $endpoint])} {
                dict set setup_slack $endpoint $slack
            }
        }
        close $handle
    }
}
# The hold endpoints under the crosstalk bound are padded too, each with a cell sized to its
# deficit where its setup slack can take one. An endpoint under both gets the larger cell. The
# timing lists only endpoints under 100 ps, so an endpoint missing from it has at least that.
# This stage's own cells and routes moved two port endpoints of a frozen layout 0.6 ps under the
# bound (runs/restart_arming.rst), so endpoints within 2 ps of it are padded as well.
source flow/bound_hold.tcl
set bound_margin 2.0
set bound [bound_hold_endpoints $::env(FINISH_BOUND) $bound_margin]
set bound_left {}
dict for {endpoint slack} $bound {
    set setup [expr {[dict exists $setup_slack $endpoint] ? [dict get $setup_slack $endpoint] : 100.0}]
    set cell [bound_hold_cell $slack $setup]
    if {$cell eq ""} {
        dict set bound_left $endpoint $setup
        continue
    }
    if {![dict exists $pads $endpoint] || [string compare $cell [dict get $pads $endpoint]] > 0} { dict set pads $endpoint $cell }
}
puts "crosstalk bound: [dict size $bound] hold endpoints under $bound_margin ps, [dict size $bound_left] with too little setup slack for a cell"

set under_setup [llength [lmap {endpoint slack} $setup_slack { if {$slack < $setup_margin} { set endpoint } else continue }]]
puts "after extraction: $under_setup setup endpoints under $setup_margin ps, [dict size $pads] hold endpoints under $hold_margin ps"

# PORT PATHS
# The earlier stages held the paths from the inputs out of their hold repairs (flow/setup.tcl),
# so an endpoint of theirs can be several ps under the hold margin here. Each gets a delay cell
# sized to its deficit, as the bound's endpoints do, where its setup slack can take it. Where
# it cannot, the cells within three levels before the endpoint that drive nothing else go to RVT
# in the same footprint, which costs a few ps of setup in place of a delay cell's 40 (one such
# cell from SLVT to LVT gave 0.4 ps, grade-33m). This holds for an endpoint under the margin
# that still meets hold too, since this stage's own routes can move the clock: u_ingress.tready
# went from +2.58 ps before the stage to -0.12 ps after it (grade-34d), where the always-on
# branch's leaf came out 3 ps later.
set port_ends 0
set slower_drivers {}
foreach pin [get_fanout -from [get_ports {s_axis_* m_axis_tready tel_*}] -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {![dict exists $hold_slack $name] || [dict get $hold_slack $name] >= $hold_margin} continue
    set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 100.0}]
    set cell [bound_hold_cell [expr {[dict get $hold_slack $name] - $hold_margin}] $setup]
    if {$cell ne "" && [string compare $cell [dict get $pads $name]] > 0} { dict set pads $name $cell }
    if {$cell eq ""} {
        foreach object [get_fanin -to $pin -flat -only_cells -levels 3] {
            if {[catch {sta::sta_to_db_inst $object} inst] || $inst eq "NULL" || $inst eq ""} continue
            if {[[$inst getMaster] isSequential]} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
            }
            if {$loads == 1} { lappend slower_drivers [$inst getName] }
        }
    }
    incr port_ends
}
puts "port paths: $port_ends hold endpoints under $hold_margin ps, [llength $slower_drivers] drivers to a slower Vt"

# An endpoint under the hold side of the crosstalk bound whose setup slack takes no delay cell
# (u_ingress.in_data[100] of grade-34b, -1.82 ps with 62.38 ps of setup, behind an HB1 input
# buffer) gets, among the cells within three levels before it that drive nothing else, each delay
# cell one size larger where its setup slack takes the difference, and the others in RVT.
set larger_delays {}
dict for {endpoint setup} $bound_left {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} continue
    foreach object [get_fanin -to $pin -flat -only_cells -levels 3] {
        if {[catch {sta::sta_to_db_inst $object} inst] || $inst eq "NULL" || $inst eq ""} continue
        if {[[$inst getMaster] isSequential]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
        }
        if {$loads != 1} continue
        if {[regexp {^HB([1-4])xp67_ASAP7_75t_} [[$inst getMaster] getName] -> size]} {
            if {[bound_hold_step $size $setup]} {
                lappend larger_delays [list [$inst getName] HB[expr {$size + 1}]xp67_ASAP7_75t_R]
                set setup [expr {$setup - ([dict get {1 68 2 83 3 100 4 119} [expr {$size + 1}]] - [dict get {1 68 2 83 3 100 4 119} $size])}]
            }
        } else {
            lappend slower_drivers [$inst getName]
        }
    }
}
puts "crosstalk bound: [llength $larger_delays] delay cells one size larger, [llength $slower_drivers] drivers to a slower Vt in all"

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]]
    }
    return $pins
}

# SETUP UNDER THE CROSSTALK BOUND
# Where FINISH_BOUND_SETUP_PS is set (the 1.5 GHz grade), the routed layout is also timed with every
# coupling capacitance of its extraction counted twice, and the cells of the paths under that
# target are sized up (flow/bound_setup.tcl) before the repairs below.
source flow/bound_setup.tcl
set bound_setup_target [expr {[info exists ::env(FINISH_BOUND_SETUP_PS)] ? $::env(FINISH_BOUND_SETUP_PS) : ""}]

set changes [open $build/reports/final_repair.txt w]
if {$under_setup > 0 || [dict size $pads] > 0 || $bound_setup_target ne "" || [llength $slower_drivers] > 0 \
        || [llength $larger_delays] > 0} {
    set cells_before [cell_snapshot]
    set pins_before [net_pins]
    remove_fillers
    global_route -start_incremental

    if {$bound_setup_target ne ""} {
        foreach change [bound_setup_sizing $::env(FINISH_SPEF) $::env(FLOW_SDC) $bound_setup_target 400] {
            lassign $change name old new endpoint
            puts $changes "crosstalk bound $endpoint: $name from $old to $new"
        }
    }

    if {$under_setup > 0} {
        # The clock network is held as built while the repair runs.
        read_spef $::env(FINISH_SPEF)
        read_sdc $::env(FLOW_SDC)
        read_spef $::env(FINISH_SPEF)
        set held {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            lappend held $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend held [$iterm getInst] }
            }
        }
        set held_before [lmap object $held { $object isDoNotTouch }]
        foreach object $held { $object setDoNotTouch 1 }
        if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
        set setup_options [expr {[info exists setup_repair_tool_options] ? $setup_repair_tool_options : {}}]
        repair_timing -setup -setup_margin $setup_margin {*}$setup_options
        foreach object $held before $held_before { $object setDoNotTouch $before }
    }

    foreach name $slower_drivers {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set twin [regsub {_(SL|L)$} $master {_R}]
        if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            puts $changes "hold driver $name from $master to $twin"
        }
    }

    foreach change $larger_delays {
        lassign $change name new
        set inst [[ord::get_db_block] findInst $name]
        set old [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $new]
        puts $changes "bound hold delay cell $name from $old to $new"
    }

    dict for {endpoint cell} $pads {
        if {$cell eq "HB1xp67_ASAP7_75t_R" && [dict exists $setup_slack $endpoint] && [dict get $setup_slack $endpoint] < $setup_room} {
            puts $changes "hold $endpoint left: setup slack [dict get $setup_slack $endpoint] ps"
            continue
        }
        set pin [get_pins -quiet $endpoint]
        if {[llength $pin] != 1} {
            puts $changes "hold $endpoint left: not a cell pin"
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name final_hold -net_name final_hold
        puts $changes "hold $endpoint padded with $cell"
    }

    set status {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {name placement} $status {
        [[ord::get_db_block] findInst $name] setPlacementStatus $placement
    }
    check_placement

    # A net is routed again where its pins changed or where a cell on it is new, resized or moved.
    set cells_after [cell_snapshot]
    set touched {}
    dict for {name cell} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
        puts $changes "cell $name [lindex $cell 0]"
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
    }
    foreach name [dict keys $touched] {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts $changes "nets rerouted: [dict size $touched]"
    global_route -end_incremental

    set fillers {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build/reports/final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
close $changes

report_design_area > $build/reports/final_area.txt

# NETLIST
# Taps, fillers and decaps carry no logic and stay out of the netlist. The layout is extracted
# and timed after this session (make's final.spef and timing).
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $build/final.v
write_sdc $build/final.sdc

# SOUTH PINS
# The pin placer rounded the M7 pins' 0.069 um to 0.070, so each south pin's shape is set to
# release 2.1's rectangle exactly, around the same centre.
set reference [open $::env(PIN_REFERENCE)]
set abstract [read $reference]
close $reference
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [lmap port [get_ports {tel_* sb_* scan_* test_mode clk_* rst_*}] { get_full_name $port }] {
    set start [string first "PIN $name\n" $abstract]
    set end [string first "END $name\n" $abstract $start]
    if {$start < 0 || $end < 0} { error "no pin $name in $::env(PIN_REFERENCE)" }
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} [string range $abstract $start $end] -> layer x1 y1 x2 y2]} {
        error "cannot read pin $name in $::env(PIN_REFERENCE)"
    }
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

write_stage final
