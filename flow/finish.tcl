source flow/setup.tcl
set ::clock_tree_built 1
read_stage route
file mkdir $build/reports

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# REPORTS
report_worst_slack -max > $build/reports/final_timing.txt
report_tns >> $build/reports/final_timing.txt
report_worst_slack -min >> $build/reports/final_timing.txt
report_tns -min >> $build/reports/final_timing.txt
report_clock_skew > $build/reports/final_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_design_area > $build/reports/final_area.txt

# NETLIST
# Taps, fillers and decaps carry no logic and stay out of the netlist.
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $build/final.v
write_sdc $build/final.sdc

write_stage final
