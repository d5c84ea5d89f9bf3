# Hold endpoints under the crosstalk bound: the fast corner with every coupling capacitance left
# out, one mode a session (make crosstalk). Wider spacing or another layer takes coupling off and
# cannot mend hold there, so each endpoint that goes under the margin gets a delay cell.
proc bound_hold_endpoints {dir margin} {
    set ends {}
    foreach mode {func shift} {
        set file $dir/${mode}_FF/endpoints.tsv
        if {![file exists $file]} { error "no crosstalk bound timing in $file" }
        set handle [open $file]
        gets $handle
        while {[gets $handle line] >= 0} {
            lassign [split $line "\t"] side slack endpoint
            if {$side ne "hold" || $slack >= $margin} continue
            if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} { dict set ends $endpoint $slack }
        }
        close $handle
    }
    return $ends
}

# The delay cell for a hold deficit at an endpoint with the given setup slack at SS: the smallest
# HB cell that covers the deficit, or else the largest that setup can take, or none. A cell covers
# its fastest FF arcs (about 13, 20, 28 and 36 ps) less 4 ps, and costs its SS delay at a slow input
# slew (about 48, 63, 80 and 99 ps; an HB2 cost 65 ps on the s_axis_tdata inputs) plus the 20 ps
# setup margin of the last stage.
proc bound_hold_cell {slack setup} {
    set fitting ""
    foreach {size covers room} {1 9 68 2 16 83 3 24 100 4 32 119} {
        if {$setup < $room} break
        set fitting HB${size}xp67_ASAP7_75t_R
        if {-$slack <= $covers} break
    }
    return $fitting
}

# Whether an endpoint with the given setup slack at SS can take one of its delay cells one size
# larger: the difference of the two sizes' SS delays, from the table above, plus the same 20 ps.
proc bound_hold_step {size setup} {
    set rooms {1 68 2 83 3 100 4 119}
    if {![dict exists $rooms [expr {$size + 1}]]} { return 0 }
    return [expr {$setup >= [dict get $rooms [expr {$size + 1}]] - [dict get $rooms $size] + 20}]
}
