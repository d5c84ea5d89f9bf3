# The repair after the tree sizes many registers up to SDFHx4 for setup, and most keep their
# strength after the later repairs although their paths gain slack. SDFHx4 draws some 60% more
# internal power at its clock pin than SDFHx1 to SDFHx3, which draw the same, and at 1.5 GHz the
# registers clock every cycle of a frame (runs/restart_arming.rst). Each SDFHx4 is swapped to the
# SDFHx3 of its Vt, which fits inside its footprint, from the register with the most setup slack
# down. A swap that leaves less than the floor of setup slack at the register's output, or at
# the output of the cell that drives its data input, is taken back.
proc recover_drive {floor_ps} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    proc worst_output_slack {inst} {
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {[string is double -strict $pin_slack] && $pin_slack < $worst} { set worst $pin_slack }
        }
        return $worst
    }
    proc data_driver {inst} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { return "" }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { return [$driver getInst] }
            }
        }
        return ""
    }
    set candidates {}
    set registers 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^SDFHx4_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
        incr registers
        if {[$inst isDoNotTouch]} continue
        set twin SDFHx3_ASAP7_75t_$flavour
        if {[$db findMaster $twin] eq "NULL"} continue
        set slack [worst_output_slack $inst]
        if {$slack < $floor_ps} continue
        lappend candidates [list $slack [$inst getName] $twin]
    }
    set swapped 0
    set taken_back 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name twin
        set inst [$block findInst $name]
        set original [$inst getMaster]
        $inst swapMaster [$db findMaster $twin]
        set worst [worst_output_slack $inst]
        set driver [data_driver $inst]
        if {$driver ne ""} {
            set driver_slack [worst_output_slack $driver]
            if {$driver_slack < $worst} { set worst $driver_slack }
        }
        if {$worst < $floor_ps} {
            $inst swapMaster $original
            incr taken_back
            continue
        }
        incr swapped
    }
    puts [format "drive recovery: %d registers SDFHx4, %d with %s ps of setup slack or more, %d swapped to SDFHx3, %d taken back" \
        $registers [llength $candidates] $floor_ps $swapped $taken_back]
}
