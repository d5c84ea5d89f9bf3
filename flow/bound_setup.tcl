# Setup endpoints under the crosstalk bound: the slow corner with every coupling capacitance of
# the extraction counted twice (make crosstalk). On such a path the delay goes to the cells that
# drive long, closely coupled wires with little drive, such as an INVx2 on 31 fF of wire from a
# lane to the configuration unit (grade-34a). While an endpoint is under the target there, the
# cell on its worst path with the largest stage delay takes its faster Vt twin or else the next
# larger cell of the same function and Vt; a change that does not raise the endpoint's slack is
# taken back. Registers, memories, delay cells, clock cells, the port paths' cells and cells held
# by the flow stay as they are.
proc bound_setup_allowed {name} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq "" || [get_property $lib_cell dont_use]} { return 0 }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 0 }
    }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# The masters that may take a cell's place, in the order tried: the faster Vt twin, which keeps
# the footprint, and then the next larger cell of the same function and Vt.
proc bound_setup_masters {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return {} }
    set masters {}
    set faster [dict get {R L L SL SL ""} $vt]
    if {$faster ne "" && [bound_setup_allowed ${base}_ASAP7_75t_$faster]} { lappend masters ${base}_ASAP7_75t_$faster }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq ""} { return $masters }
    set best ""
    set best_width 0
    foreach candidate [sta::find_equiv_cells $lib_cell] {
        set candidate_name [get_name $candidate]
        if {![string match *_ASAP7_75t_$vt $candidate_name] || [string match HB* $candidate_name]} continue
        if {![bound_setup_allowed $candidate_name]} continue
        set width [[[ord::get_db] findMaster $candidate_name] getWidth]
        if {$width <= [$master getWidth]} continue
        if {$best eq "" || $width < $best_width || ($width == $best_width && [string compare $candidate_name $best] < 0)} {
            set best $candidate_name
            set best_width $width
        }
    }
    if {$best ne ""} { lappend masters $best }
    return $masters
}

proc bound_setup_worst {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc bound_setup_endpoint_slack {endpoint} {
    set path [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
    return [get_property [lindex $path 0] slack]
}

# Returns the list of changes, each "instance old new endpoint".
proc bound_setup_sizing {spef sdc target limit} {
    set block [ord::get_db_block]
    read_spef -coupling_reduction_factor 2 $spef
    read_sdc $sdc
    read_spef -coupling_reduction_factor 2 $spef
    sta::make_equiv_cells [get_libs *]
    # The cells of the paths from the pixel, stream and telemetry inputs stay as they are, as in
    # the earlier repairs (flow/setup.tcl, hold_port_paths): their hold is padded from extraction
    # in this stage, and on the 1.5 GHz grade it is a few ps at s_axis_tvalid's endpoints.
    set port_cells {}
    foreach object [get_fanout -from [get_ports {s_axis_* m_axis_tready tel_*}] -flat -only_cells] {
        if {[catch {sta::sta_to_db_inst $object} inst] || $inst eq "NULL" || $inst eq ""} continue
        dict set port_cells [$inst getName] 1
    }
    set changes {}
    set given_up {}
    set tried {}
    set before [bound_setup_worst]
    while {[llength $changes] < $limit} {
        set path ""
        foreach candidate [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                               -slack_max $target -sort_by_slack] {
            set endpoint [get_full_name [get_property $candidate endpoint]]
            if {![dict exists $given_up $endpoint]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} break
        set slack [get_property $path slack]
        # The stages of the path: each cell's output pin with the delay from the pin before it.
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [$inst getMaster]
                set output_net [[$block findITerm [get_full_name $pin]] getNet]
                if {![$master isSequential] && ![$master isBlock] && ![$inst isDoNotTouch] \
                        && ![string match HB* [$master getName]] && ![string match ICG* [$master getName]] \
                        && $output_net ne "NULL" && [$output_net getSigType] ne "CLOCK" \
                        && ![dict exists $port_cells [$inst getName]] \
                        && ![dict exists $tried "$endpoint [$inst getName]"]} {
                    lappend stages [list [expr {$arrival - $previous}] $inst]
                }
            }
            set previous $arrival
        }
        set kept 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set inst [lindex $stage 1]
            dict set tried "$endpoint [$inst getName]" 1
            set old [[$inst getMaster] getName]
            foreach new [bound_setup_masters $inst] {
                $inst swapMaster [[ord::get_db] findMaster $new]
                set after [bound_setup_endpoint_slack $endpoint]
                if {$after > $slack + 0.5} {
                    lappend changes [list [$inst getName] $old $new $endpoint]
                    set kept 1
                    break
                }
                $inst swapMaster [[ord::get_db] findMaster $old]
            }
            if {$kept} break
        }
        if {!$kept} { dict set given_up $endpoint $slack }
    }
    set after [bound_setup_worst]
    puts [format "crosstalk bound, setup: worst %.2f ps before, %.2f ps after %d cells sized up, %d endpoints left under %s ps" \
        $before $after [llength $changes] [dict size $given_up] $target]
    dict for {endpoint slack} $given_up {
        puts [format "crosstalk bound, setup: %s left at %.2f ps" $endpoint $slack]
    }
    read_spef $spef
    read_sdc $sdc
    read_spef $spef
    return $changes
}
