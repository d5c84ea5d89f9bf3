source flow/setup.tcl
source flow/scan.tcl
read_stage pdn
file mkdir $build/reports

# GLOBAL PLACEMENT
# A first pass places the flops for the chains, and the timing-driven pass refines it with
# the chains in.
set density 0.60
global_placement -density $density

# SCAN CHAINS
set chains [stitch_scan_chains]
set report [open $build/reports/place_chains.txt w]
foreach chain $chains { puts $report [join $chain "\t"] }
close $report

global_placement -incremental -timing_driven -density $density

release_fences *

# REPAIR
# The repair leaves the nets of ports under case analysis alone, and scan_en reaches every flop
# and clock gate. Both test inputs are freed while the design is repaired, so that they get
# buffer trees, and the constraints are read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(FLOW_SDC)
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area > $build/reports/place_area.txt
report_worst_slack -max > $build/reports/place_timing.txt
report_tns >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_stage place
