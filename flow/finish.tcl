source flow/setup.tcl
set ::clock_tree_built 1
read_stage route
file mkdir $build/reports
report_design_area > $build/reports/final_area.txt

# NETLIST
# Taps, fillers and decaps carry no logic and stay out of the netlist. The layout is extracted
# and timed after this session (make's final.spef and timing).
set physical {}
foreach master {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach flavour {R L SL} { lappend physical ${master}_ASAP7_75t_$flavour }
}
write_verilog -remove_cells $physical $build/final.v
write_sdc $build/final.sdc

write_stage final
