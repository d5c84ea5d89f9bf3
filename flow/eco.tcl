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

# MODES
# Each mode is timed at every corner. The functional scenes are those of read_libraries, and
# the shift scenes take the same files.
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

set_mode func
set_mode shift
set scenes {}
foreach {corner tag} {slow SS typical TT fast FF} {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $tag]
    lappend scenes func $corner $corner shift $corner shift_$corner
}
set_mode func

proc report_scenes {label} {
    set file [open $::eco/reports/eco_slack_$label.txt w]
    puts $file [format "%-6s %-8s %10s %10s %10s %10s" mode corner setup_ps setup_tns hold_ps hold_tns]
    foreach {mode corner scene} $::scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]
        set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]
        set row [format "%-6s %-8s %10.2f %10.2f %10.2f %10.2f" $mode $corner $setup $setup_tns $hold $hold_tns]
        puts $file $row
        puts "$label $row"
        dict set ::slack $label $mode/$corner [list $setup $hold]
    }
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco/reports/eco_electrical_$label.txt
    set file [open $::eco/reports/eco_electrical_$label.txt]
    dict set ::electrical $label [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $::eco/reports/eco_paths_$label.txt
    report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        >> $::eco/reports/eco_paths_$label.txt
}

# The specification limits the slew at every register clock pin at the typical corner. The
# pin property gives the worst over all scenes, which bounds the typical one.
set clock_slew_limit 60.0
proc worst_clock_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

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

# TIMING AT THE NEW RC
# The design is routed, so the measurement before any edit is taken on extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/eco_before.spef
read_spef $eco/eco_before.spef

# The port budgets count from the mean clock arrival, so the constraints are read once the
# clock nets have their extracted wires. Their output loads are timed only after the
# parasitics are read again.
read_sdc -mode func constraints/dcu_func.sdc
read_sdc -mode shift constraints/dcu_shift.sdc
read_spef $eco/eco_before.spef
report_scenes before
set clock_slew_before [worst_clock_slew]
puts "worst clock pin slew before: [lindex $clock_slew_before 0] ps at [lindex $clock_slew_before 1]"

# REPLACEMENT
# Fillers are taken out before the first edit and put back after the repair.
remove_fillers
set cells_before [snapshot]
set pins_before [net_pins]
sta::make_equiv_cells [get_libs *]
set replaced 0
set unreplaced {}
set replacements [open $eco/reports/eco_banned.txt w]
foreach inst [banned_instances] {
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

# REPAIR
# The clock network is held as built, so its nets and the cells that drive them are set
# dont_touch for the repair and freed again before routing.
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

global_route -start_incremental
repair_design_with_test_inputs
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8

# Hold repair can leave a delay cell on a heavy load, such as a group of memory pins, so the
# slew and capacitance limits are repaired once more.
repair_design

# PLACEMENT OF NEW AND RESIZED CELLS
# Every cell that the repair left as it was is locked, so that the legalizer moves only the
# new and resized ones.
set status {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { continue }
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} { continue }
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name placement} $status {
    [[ord::get_db_block] findInst $name] setPlacementStatus $placement
}
check_placement

foreach net $clock_nets { $net setDoNotTouch 0 }
foreach inst $clock_cells { $inst setDoNotTouch 0 }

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

# INCREMENTAL ROUTE
global_route -end_incremental

# FILL
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect

# DETAILED ROUTE
file delete $eco/reports/eco_drc.rpt
detailed_route -output_drc $eco/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![file exists $eco/reports/eco_drc.rpt]} {
    error "the router wrote no violation report"
}
set drc_file [open $eco/reports/eco_drc.rpt]
set drc_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router violations: $drc_violations"

# EXTRACTION
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $eco/final.spef
read_spef $eco/final.spef
report_scenes after
set clock_slew_after [worst_clock_slew]
puts "worst clock pin slew after: [lindex $clock_slew_after 0] ps at [lindex $clock_slew_after 1]"

# REPORTS
report_clock_skew > $eco/reports/eco_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $eco/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $eco/reports/eco_paths.txt
report_design_area > $eco/reports/eco_area.txt
set banned_left [llength [banned_instances]]

set summary [open $eco/reports/eco_summary.txt w]
puts $summary "banned instances replaced: $replaced"
puts $summary "banned instances left: $banned_left"
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    puts $summary "cells $kind: [llength $names]"
}
puts $summary "nets rerouted: $rerouted"
puts $summary "router violations: $drc_violations"
puts $summary "slew, capacitance and fanout violations: [dict get $electrical before] before, [dict get $electrical after] after"
puts $summary ""
puts $summary [format "%-14s %12s %12s %12s %12s" scene setup_before setup_after hold_before hold_after]
foreach {mode corner scene} $scenes {
    lassign [dict get $slack before $mode/$corner] setup_before hold_before
    lassign [dict get $slack after $mode/$corner] setup_after hold_after
    puts $summary [format "%-14s %12.2f %12.2f %12.2f %12.2f" $mode/$corner \
                       $setup_before $setup_after $hold_before $hold_after]
}
puts $summary ""
puts $summary "worst clock pin slew, all corners, before: [format %.1f [lindex $clock_slew_before 0]] ps"
puts $summary "worst clock pin slew, all corners, after: [format %.1f [lindex $clock_slew_after 0]] ps"
close $summary

# NETLIST
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $eco/final.v
write_sdc $eco/final.sdc
write_db $eco/final.odb
write_def $eco/final.def

# ECO CHECKS
set failures {}
if {$banned_left > 0} { lappend failures "$banned_left banned instances left" }
if {$drc_violations > 0} { lappend failures "$drc_violations router violations" }
if {[dict get $electrical after] > 0} {
    lappend failures "[dict get $electrical after] slew, capacitance or fanout violations"
}
if {[lindex $clock_slew_after 0] > $clock_slew_limit} {
    lappend failures "clock pin slew of [format %.1f [lindex $clock_slew_after 0]] ps at [lindex $clock_slew_after 1]"
}
foreach {mode corner scene} $scenes {
    lassign [dict get $slack after $mode/$corner] setup hold
    if {$setup < 0} { lappend failures "setup misses by [format %.2f $setup] ps in $mode/$corner" }
    if {$hold < 0} { lappend failures "hold misses by [format %.2f $hold] ps in $mode/$corner" }
}
if {[llength $failures] > 0} {
    error "ECO FAIL: [join $failures {; }]"
}
puts "ECO PASS"
