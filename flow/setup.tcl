set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

proc read_technology {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform/lef/fakeram7_2048x39.lef
    read_lef $::platform/lef/fakeregfile_64x64.lef
}

proc read_libraries {{corners {slow SS fast FF}}} {
    # The kit's libraries come first at each corner, since the first sets the units (ps, fF).
    # The memories have a typical view only, which serves every corner.
    define_corners {*}[dict keys $corners]
    foreach {corner tag} $corners {
        foreach vt {RVT LVT SLVT} {
            foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                            AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                            SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
            }
        }
        read_liberty -corner $corner $::platform/lib/NLDM/fakeram7_2048x39.lib
        read_liberty -corner $corner $::platform/lib/NLDM/fakeregfile_64x64.lib
    }
}

proc apply_settings {} {
    # The synthesis list stands, but the scan flops are freed for the swap.
    set_dont_use $::env(DONT_USE_CELLS)

    # The layer RC is the grade's kit: the installed one, or the updated copy that make writes at
    # build time (LAYER_RC). The platform gives M8 and M9 no resistance, and the power grid uses both.
    if {![file exists $::env(LAYER_RC)]} { error "no layer RC file $::env(LAYER_RC)" }
    source $::env(LAYER_RC)
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc read_stage {name} {
    read_db $::build/$name.odb
    read_libraries
    apply_settings
    read_sdc $::env(FLOW_SDC)
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# The repair leaves the nets of ports under case analysis alone, and scan_en reaches every flop
# and clock gate. Both test inputs are freed while the design is repaired, so that their trees
# are buffered and sized too, and the constraints are read again after it.
proc repair_design_with_test_inputs {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    read_sdc $::env(FLOW_SDC)
}

# Shift mode times scan_en as data. Its paths into the flops' scan enables and the clock gates'
# test enables get a hold repair of their own, with the shift constraints in place of the
# functional ones, since a second SDC read in one session only adds to the first. In that merged
# session scan_en's paths read far over their setup bound, and a repair that won setup back for
# them resized most of the design, so this repair may take setup. Func setup is reported after it
# in every stage and repaired again by the next stage and by the last one.
# The nets of the paths from the pixel, stream and telemetry inputs to their first registers. The
# timing before extraction can read the clock at those registers 100 ps and more later than
# extraction does (runs/restart_arming.rst), so the stages before the last hold these nets out
# of their repairs, which would otherwise pad them for a hold miss that the routed layout does
# not have. The last stage times the extracted layout and pads them where it finds a miss.
proc hold_port_paths {hold} {
    set nets [dict create]
    foreach object [get_fanout -from [get_ports {s_axis_* m_axis_tready tel_*}] -flat] {
        set pin [sta::sta_to_db_pin $object]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { dict set nets [$net getName] $net }
    }
    foreach net [dict values $nets] { $net setDoNotTouch $hold }
    return [dict size $nets]
}

proc repair_shift_hold {margin} {
    unset_case_analysis [get_ports scan_en]
    read_sdc constraints/dcu_shift.sdc
    repair_timing -hold -hold_margin $margin -allow_setup_violations
    read_sdc $::env(FLOW_SDC)
}
