source flow/setup.tcl
set ::clock_tree_built 1
read_stage cts
file mkdir $build/reports

# ROUTING RULES
# Under the crosstalk bound most endpoints that go negative lie on the configuration broadcast to
# the banks and tables, and the memories' read data nets are the longest signal nets with more
# than half of their capacitance coupled. Both get double spacing on every routing layer. The
# broadcast is the nets from the configuration unit's access registers through their repeaters.
create_ndr -name double_spacing -spacing {M2:M7 *2}
set block [ord::get_db_block]
set rule_nets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match rd_out* [[$iterm getMTerm] getName]]} {
            dict set rule_nets [$net getName] read_data
        }
    }
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

set frontier {}
foreach inst [$block getInsts] {
    if {[string match {u_config.access\[*} [string map {\\ {}} [$inst getName]]]} {
        lappend frontier {*}[output_nets $inst]
    }
}
while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $rule_nets [$net getName]]} { continue }
    dict set rule_nets [$net getName] broadcast
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            lappend frontier {*}[output_nets $load]
        }
    }
}
# ROUTE_RULES = 0 lists the nets but gives them no rule, for the crosstalk record's comparison.
set report [open $build/reports/route_rules.txt w]
dict for {name group} $rule_nets {
    if {![info exists ::env(ROUTE_RULES)] || $::env(ROUTE_RULES)} { assign_ndr -ndr double_spacing -net $name }
    puts $report "$group\t$name"
}
close $report
puts "routing rules: double spacing on [llength [lsearch -all [dict values $rule_nets] read_data]] read data nets and [llength [lsearch -all [dict values $rule_nets] broadcast]] broadcast nets"

# GLOBAL ROUTE
# Pin access needs most of the reserve on M2 and M3. Above them the reserve is a tenth, since over
# each column table M6 is the only horizontal layer that the table's blockage leaves, and the lane
# nets that cross the table and the configuration unit's buses in the strip need nearly all of it.
# A quarter on M5 and M7, or on M5, M7 and M4, left one track over. The router may go on past the
# point where its rounds gain little.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The nets that the repair and the legalizer touch are routed again at the end of the session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_inputs
# The repair keeps 20 ps of setup on global routes, the reserve that the frozen layout leaves for
# the kit update's ECO. Aimed at 0 ps, the same flow came out of extraction anywhere from +0.4 to
# +54 ps with the draw of the placement.
puts "repairs: [hold_port_paths 1] nets of the port paths held out"
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 20 -setup_margin 20
repair_shift_hold 20
hold_port_paths 0

# SLVT back to LVT where setup slack is left, down to a share of 25% against the specification's
# 28%, keeping 50 ps through each swapped cell: the repair's 20 ps and what extraction may read
# worse than the global routes.
source flow/vt_recovery.tcl
recover_vt 25.0 50.0

# Registers sized up to SDFHx4 back to SDFHx3 where 50 ps of setup slack is left, for power.
source flow/drive_recovery.tcl
recover_drive 50.0

# A delay cell of the hold repair can drive four mask pins of a column table with a 470 ps edge
# against the kit's 320 ps, so the electrical repair runs again after it.
repair_design_with_test_inputs
detailed_placement
check_placement
global_route -end_incremental

# FILL
# Filler and decap cells go in before detailed routing, which then routes around them. Each Vt
# flavour has its own implant, so a gap takes the fillers of its neighbours' flavour.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/route_timing.txt
report_tns >> $build/reports/route_timing.txt
report_worst_slack -min >> $build/reports/route_timing.txt
report_tns -min >> $build/reports/route_timing.txt
report_clock_skew > $build/reports/route_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/route_paths.txt
report_design_area > $build/reports/route_area.txt

write_stage route
