# SPARE CELLS
# Each cluster sits at the centroid of one unit's cells after the first global placement. Its two
# flops take the clocks named for it, a clock gate's output or a clock port. The mix is derived in
# the specification (section "Spare cells"). Every master is one that the late kit update allows.
#
# A cluster is named by the prefix of its unit's cells, read without the escapes of the netlist.
set spare_clusters {
    ingress  u_ingress.    {u_icg_west.u_cell u_icg_always.u_cell}
    egress   u_egress.     {u_icg_east.u_cell u_icg_always.u_cell}
    config   u_config.     {u_icg_centre.u_cell u_icg_centre.u_cell}
    drift    u_drift.      {u_icg_drift.u_cell u_icg_drift.u_cell}
    notch    u_telemetry.  {u_icg_reader.u_cell clk_tel}
}
for {set lane 0} {$lane < 8} {incr lane} {
    set gate "g_lane\[$lane\].u_icg.u_cell"
    lappend spare_clusters lane$lane "g_lane\[$lane\].u_lane." [list $gate $gate]
    lappend spare_clusters table$lane "g_lane\[$lane\].u_lane.g_table" [list $gate $gate]
}

set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  2
    or2   OR2x2_ASAP7_75t_L   2
    ao21  AO21x1_ASAP7_75t_L  1
    oa21  OA21x2_ASAP7_75t_L  1
    xor2  XOR2x1_ASAP7_75t_L  1
    inv   INVx2_ASAP7_75t_L   4
    buf   BUFx4f_ASAP7_75t_L  6
    flop  SDFHx1_ASAP7_75t_L  2
}

# Inputs per tie cell, so that a tie net stays short inside its cluster. A tie net takes its cell's
# name with _net, since a netlist may not give a cell and a wire one name.
set spare_tie_loads 8
set spare_tie_master TIELOx1_ASAP7_75t_L

proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc spare_centroid {prefix} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string first $prefix [plain_name $inst]] != 0} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "no cell name starts with $prefix for a spare cluster" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

proc spare_clock_net {source} {
    set block [ord::get_db_block]
    set port [$block findBTerm $source]
    if {$port ne "NULL"} { return [$port getNet] }
    set inst NULL
    foreach candidate [$block getInsts] {
        if {[plain_name $candidate] eq $source} { set inst $candidate }
    }
    if {$inst eq "NULL"} { error "no clock gate or port $source for the spare flops" }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { error "clock gate $source drives no net" }
    return $net
}

# Spares are placed FIRM in a small grid at the cluster's centroid, so that the incremental
# placement leaves them there, and released afterwards for legalization (release_spares).
proc insert_spares {} {
    global spare_clusters spare_mix spare_tie_loads spare_tie_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "the netlist has no scan_en net" }
    set pitch_x [expr {round(2.0 * $dbu)}]
    set pitch_y [expr {round(1.08 * $dbu)}]

    set created 0
    foreach {cluster prefix clocks} $spare_clusters {
        lassign [spare_centroid $prefix] centre_x centre_y
        set slot 0
        set inputs {}
        foreach {kind master_name count} $spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "no master $master_name for the spares" }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
                set x [expr {$centre_x + ($slot % 6 - 3) * $pitch_x}]
                set y [expr {$centre_y + ($slot / 6 - 2) * $pitch_y}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr slot
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect [spare_clock_net [lindex $clocks $index]] }
                        SE  { $iterm connect $scan_enable }
                        SI  { }
                        default { lappend inputs $iterm }
                    }
                }
                incr created
            }
        }

        # TIE CELLS
        set ties 0
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
            set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${cluster}_tie_$ties]
            $tie setLocation [expr {$centre_x + ($ties - 2) * $pitch_x}] [expr {$centre_y + 3 * $pitch_y}]
            $tie setPlacementStatus FIRM
            set net [odb::dbNet_create $block spare_${cluster}_tie_${ties}_net]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] { $iterm connect $net }
            incr ties
            incr created
        }
    }
    puts "spares: $created cells in [expr {[llength $spare_clusters] / 3}] clusters"
    return $created
}

# Spares, tie cells and tie nets are held out of repair by dont_touch. The tree builder connects
# the spare flops' clock pins, so it gets them free (hold_spare_flops 0).
proc release_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
    }
}

proc hold_spare_flops {held} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch $held }
    }
}

proc report_spares {file} {
    set handle [open $file w]
    puts $handle "name\tmaster\tx_um\ty_um"
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $handle
}
