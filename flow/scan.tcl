# Every flop is a DFFHQN, and SDFH is its scan twin with the same D, CLK and QN pins. The master
# has two pins more, which odb cannot swap in place, so each flop is made anew under its own
# name with the same connections, and SE joins scan_en. The clock gates take scan_en on their
# test enable as well, so that every register shifts.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "the netlist has no scan_en net" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [$master getName] -> size flavour]} continue
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}] "${name}_scan"]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
        if {$net ne "NULL" && ![is_constant_net $net]} {
            error "clock gate [$inst getName] has its test enable on [$net getName]"
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
        if {$net ne "NULL"} { remove_if_unread $net }
    }

    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { incr left }
    }
    if {$left} { error "$left flops or latches have no scan twin" }
    puts "scan: $swapped flops swapped to SDFH, $gates inferred clock gates moved to scan_en"
}

proc is_constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# A tie cell or buffer that fed a pin which moved to a scan net goes with its net once it feeds
# nothing else.
proc remove_if_unread {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return }
        lappend drivers [$iterm getInst]
    }
    if {[llength [$net getBTerms]]} { return }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set read 1 }
        }
        if {!$read} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                    $iterm disconnect
                    remove_if_unread $input
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# CLOCK DOMAINS
# The scan flops that a clock port reaches through buffers, inverters and clock gates.
proc clock_domain {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set queue [list [$bterm getNet]]
    set seen {}
    set flops {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $flops
}

# A flop captures an asynchronous signal when its data cone, a few gates deep, reads a flop of
# the other domain or a reset port. The first stage of every synchronizer is such a flop, and no
# chain may end on one, because its scan output would then leave the synchronizer.
proc captures_asynchronous {inst other_domain} {
    set queue [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match rst_* [$bterm getName]]} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $other_domain [$driver getName]]} { return 1 }
            if {[string match SDFH* [[$driver getMaster] getName]] || $depth >= 4} continue
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} { lappend queue [list [$input getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return 0
}

# Flops in serpentine order: stripes across the die, alternately west to east and east to west.
proc serpentine {flops stripe} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $stripe)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Within a chain, flops that share a clock net stay together, in the order in which the group
# first appears, because a link between two branches of the tree carries their skew and needs
# hold buffers.
proc group_by_clock {flops} {
    set rank {}
    set keyed {}
    set position 0
    foreach inst $flops {
        set clock [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $rank $clock]} { dict set rank $clock [dict size $rank] }
        lappend keyed [list [dict get $rank $clock] $position $inst]
        incr position
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# STITCHING
# Chains 0 to 30 share the clk_core flops in serpentine order, balanced to within one flop, and
# chain 31 takes the clk_tel flops. SDFH has QN alone, so every link inverts.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [clock_domain clk_core]
    set tel [clock_domain clk_tel]

    set all 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr all }
    }
    if {$all != [llength $core] + [llength $tel]} {
        error "[expr {$all - [llength $core] - [llength $tel]}] scan flops lie in no clock domain"
    }

    set in_core [dict create]
    set in_tel [dict create]
    foreach inst $core { dict set in_core [$inst getName] 1 }
    foreach inst $tel { dict set in_tel [$inst getName] 1 }

    set stripe [expr {10 * $dbu}]
    set core [serpentine $core $stripe]
    set tel [serpentine $tel $stripe]

    set chains {}
    set count [llength $core]
    for {set chain 0} {$chain < 31} {incr chain} {
        set first [expr {$chain * $count / 31}]
        set last [expr {($chain + 1) * $count / 31 - 1}]
        lappend chains [lrange $core $first $last]
    }
    lappend chains $tel

    set report {}
    for {set chain 0} {$chain < 32} {incr chain} {
        set flops [group_by_clock [lindex $chains $chain]]
        set other [expr {$chain == 31 ? $in_core : $in_tel}]
        # Move a capturing flop off the end of the chain.
        set end [expr {[llength $flops] - 1}]
        while {$end > 0 && [captures_asynchronous [lindex $flops $end] $other]} { incr end -1 }
        if {$end < 0 || [captures_asynchronous [lindex $flops $end] $other]} {
            error "chain $chain has no flop that may end it"
        }
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
        connect_chain $chain $flops
        lappend report [list $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
    return $report
}

# Each chain gets a buffer at both of its ports, so that no port meets a flop directly.
proc connect_chain {chain flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port for chain $chain" }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_${chain}"]
        $scan_in connect $net
    }
    set net [port_buffer $net "scan_in_buffer_$chain"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            $output connect $net
        }
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [port_buffer $net "scan_out_buffer_$chain"]
    remove_if_unread $tied
}

# A buffer that the net drives, and the new net behind it.
proc port_buffer {net name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $output
}
