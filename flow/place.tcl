source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_stage pdn
file mkdir $build/reports

# GLOBAL PLACEMENT
# A first pass places the flops for the chains, and the timing-driven pass refines it with
# the chains in.
set density 0.60

# CONFIGURATION UNIT
# The read-back multiplexers of the configuration unit gather the tables and banks of all eight
# lanes, and the global router ran short of horizontal tracks over them. Their cells keep free
# sites on each side.
set_placement_padding -instances [get_cells u_config.*] -left 2 -right 2

global_placement -density $density

# SPARE CELLS
# The spares go in before the chains are stitched, so that their flops join the chains.
insert_spares

# SCAN CHAINS
set chains [stitch_scan_chains]
set report [open $build/reports/place_chains.txt w]
foreach chain $chains { puts $report [join $chain "\t"] }
close $report

global_placement -incremental -timing_driven -density $density
release_spares

# FENCES
# The fences serve global placement alone. Repair and clock buffers join no group, and the
# legalizer would keep them out of every fence.
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# REPAIR
# Timing is repaired on the legal placement. The channels hold long read data wires but no rows,
# so a buffer that the repair puts on such a wire is moved out to the band, and only a second
# repair on the legal placement sees what that costs.
estimate_parasitics -placement
repair_design_with_test_inputs
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area > $build/reports/place_area.txt
report_spares $build/reports/spares.txt
report_worst_slack -max > $build/reports/place_timing.txt
report_tns >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_stage place
