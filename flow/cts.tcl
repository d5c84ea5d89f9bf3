source flow/setup.tcl
source flow/spares.tcl
read_stage place
file mkdir $build/reports
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK ENTRY
# Both clock pins sit at the bottom of the notch, about 170 um below the band. A buffer next to
# each pin drives that wire, so that the root of the tree sees a sharp edge.
foreach clock {clk_core clk_tel} {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin yMax] / double($dbu) + 4.0}]
    # The layout tool appends a number to the name it is given, so the buffer is kept by handle.
    set entry [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $clock -location [list $x $y] \
        -buffer_name ${clock}_entry -net_name ${clock}_entry]
    set_dont_touch $entry
}

# CLOCK TREES
# clk_core reaches seven unit gates (always-on, west, centre, east, reader, basis, drift) and one gate a
# lane, which placement put at the centres of their own registers. The tree is built from the
# entry buffer through them, so that each gate's branch is balanced against the others. A trunk
# with the gates at taps near the band's centre skewed no better and drew more power at idle,
# since the branches then fan out from the centre.
set cts_options [list -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 40]
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
if {[info exists cts_tool_options]} { lappend cts_options {*}$cts_tool_options }
hold_spare_flops 0
clock_tree_synthesis {*}$cts_options
hold_spare_flops 1

# The later repairs keep the tree as built. Left free, the repair after the tree moved a register
# to another branch and resized nine clock buffers for slack, and the layout came out 19 ps worse
# at SS than with the tree kept. The layout tool's hook says how.
if {[llength [info procs keep_clock_tree]]} { keep_clock_tree }

detailed_placement

# TIMING AFTER THE TREE
# The port budgets now count from the mean arrival at the registers, so the constraints are read
# again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.txt
report_worst_slack -max > $build/reports/cts_timing_before.txt
report_worst_slack -min >> $build/reports/cts_timing_before.txt

puts "repairs: [hold_port_paths 1] nets of the port paths held out"
repair_timing -setup
repair_timing -hold -hold_margin 20
repair_shift_hold 20
hold_port_paths 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew >> $build/reports/cts_skew.txt
report_worst_slack -max > $build/reports/cts_timing.txt
report_tns >> $build/reports/cts_timing.txt
report_worst_slack -min >> $build/reports/cts_timing.txt
report_tns -min >> $build/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/cts_paths.txt
report_design_area > $build/reports/cts_area.txt

write_stage cts
