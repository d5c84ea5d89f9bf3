# The repairs size every cell together for slack and area, and at the 1.5 GHz grade they left
# SLVT on some 30% of the cells, over the specification's 28%, most of them on paths with slack
# to spare (runs/stream_ports.rst). Each SLVT logic cell is swapped to its LVT twin, which has
# the same footprint, from the cell with the most setup slack down, until the SLVT share is at
# the target. A swap that leaves less than the floor of setup slack through the cell is taken
# back. Clock cells and cells held by the flow stay as they are.
proc recover_vt {target_percent floor_ps} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set physical {TAPCELL* DECAP* FILLER*}
    proc physical_cell {name patterns} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return 1 }
        }
        return 0
    }
    set counted 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[physical_cell $name $physical]} continue
        incr counted
        if {![string match *_ASAP7_75t_SL $name]} continue
        if {[$inst isDoNotTouch]} continue
        set twin [regsub {_SL$} $name {_L}]
        set skip 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $twin]} { set skip 1 }
        }
        if {$skip || [$db findMaster $twin] eq "NULL"} continue
        set clock 0
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
            set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$clock || $slack < $floor_ps} continue
        lappend candidates [list $slack [$inst getName] $twin]
    }
    set slvt_before [llength [lmap inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $name] && ![physical_cell $name $physical]} { set inst } else continue
    }]]
    set limit [expr {int(floor($counted * $target_percent / 100.0))}]
    set slvt $slvt_before
    set swapped 0
    set taken_back 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$slvt <= $limit} break
        lassign $candidate slack name twin
        set inst [$block findInst $name]
        set original [$inst getMaster]
        $inst swapMaster [$db findMaster $twin]
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $worst} { set worst $pin_slack }
        }
        if {$worst < $floor_ps} {
            $inst swapMaster $original
            incr taken_back
            continue
        }
        incr slvt -1
        incr swapped
    }
    puts [format "vt recovery: %d of %d cells SLVT before (%.1f%%), %d after (%.1f%%), target %s%%, %d swapped to LVT, %d taken back under %s ps" \
        $slvt_before $counted [expr {100.0 * $slvt_before / $counted}] $slvt [expr {100.0 * $slvt / $counted}] \
        $target_percent $swapped $taken_back $floor_ps]
}
