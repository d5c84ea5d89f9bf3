set top      $::env(DESIGN_TOP)
set out      $::env(SYNTH_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units, so the kit's own libraries (ps, fF) come before the memories (ns, pF).
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# DONT USE
# The late kit update bans the SLVT sequential cells and the xp33 AOI and OAI cells, so they are
# barred from the first netlist on. DFFHQx4 has no scan twin, and no scan flop has an
# asynchronous set or reset. Scan flops come in by the swap after the floorplan.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)]

# SOURCES
# A build at another lane count names its parameters in SYNTH_PARAMETERS (LANES=4).
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $parameter }
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

# REGISTERS
# Registers keep the names and polarity of the RTL, also where they are constant or equal from
# reset on, so that equivalence and the register checks of sign-off pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# The units stay apart only to name their cells by path, and logic is optimized across them.
set_keep_hierarchy -all -across

# CLOCK GATING
# The always-enabled gates at the west, centre and east taps would become wires, so the gates of
# the RTL stay as written.
set_dont_touch [get_cells -hierarchical * -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/stages

# RESULTS
report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/dcu.v

# CELLS BY UNIT
set counts {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)[./]} $name -> unit]} { set unit top }
    dict incr counts $unit
}
set report [open $out/unit_cells.txt w]
foreach unit [lsort [dict keys $counts]] { puts $report "$unit [dict get $counts $unit]" }
close $report
