# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_TEL
create_clock -name clk_tel -period $tel_period [get_ports clk_tel]
set_clock_uncertainty -setup 150 [get_clocks clk_tel]
set_clock_uncertainty -hold 8 [get_clocks clk_tel]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Functional mode holds test_mode low and shift mode holds it high.
set_case_analysis [expr {$dcu_mode eq "shift" ? 1 : 0}] [get_ports test_mode]

# Functional mode holds the scan enable low as well. Shift mode times it as data (SCAN below).
if {$dcu_mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }

# DRIVERS AND LOADS
# The timing views of the block leave the driver out, since a model would count it into every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only.
set memory_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set tel_outside [at_mean_arrival clk_tel]

# PIXEL INPUT
set pixel_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 300 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 335 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# PIXEL OUTPUT
set pixel_out [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 335 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out
set_input_delay {*}$core_outside -max 300 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# SIDEBAND
set sideband [get_ports {sb_busy sb_frame_done sb_error}]
set_output_delay {*}$core_outside -max 335 $sideband
set_output_delay {*}$core_outside -min 0 $sideband

# TELEMETRY
set telemetry [get_ports {tel_data* tel_valid}]
set_input_delay {*}$tel_outside -max 2500 $telemetry
set_input_delay {*}$tel_outside -min 0 $telemetry

# SCAN
# Every scan port has 1.0 ns outside the block, in both modes, counted from the mean clock
# arrival of its chain's clock.
set scan_budget 1000

# scan_en reaches the flops and clock gates of both domains, so shift mode times it against each
# clock. Functional mode holds it at 0 and gives it no delay, so that the layout's repairs, which
# free it for buffering, do not take it for a late path.
if {$dcu_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$tel_outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$tel_outside -min 0 -add_delay [get_ports scan_en]
}
for {set chain 0} {$chain < 32} {incr chain} {
    set outside [expr {$chain == 31 ? $tel_outside : $core_outside}]
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Both reset ports are asserted asynchronously and released through the synchronizers, so
# their paths are bounded by one clk_core period and have no hold check.
set reset_ports [get_ports {rst_core_n rst_tel_n}]
set_max_delay -ignore_clock_latency -from $reset_ports $core_period

# Hold at the reset ports is left to the synchronizers, as for any asynchronous input.
set_false_path -hold -from $reset_ports

# TELEMETRY CROSSING
# In shift mode the crossing bounds start at registers, so that scan_en, which is timed against
# both clocks there, is not held to them. Functional mode bounds the whole clock, since synthesis
# reads that mode before there are registers.
if {$dcu_mode eq "shift"} {
    set from_tel [all_registers -clock clk_tel]
    set from_core [all_registers -clock clk_core]
} else {
    set from_tel [get_clocks clk_tel]
    set from_core [get_clocks clk_core]
}

# The Gray pointers, the FIFO words behind them and the cross-domain resets pass through
# two-flop synchronizers. One functional clk_core period bounds their skew and the age of a
# FIFO word when its pointer arrives.
set_max_delay -ignore_clock_latency -from $from_tel -to [get_clocks clk_core] $::env(CORE_PERIOD_PS)

# The same bound holds toward clk_tel for the read pointer and the clk_core reset.
set_max_delay -ignore_clock_latency -from $from_core -to [get_clocks clk_tel] $::env(CORE_PERIOD_PS)

# Hold between asynchronous clocks is meaningless at a synchronizer, whose first stage may
# go metastable by design.
set_false_path -hold -from [get_clocks clk_tel] -to [get_clocks clk_core]

# The same holds for the crossings into clk_tel.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tel]
