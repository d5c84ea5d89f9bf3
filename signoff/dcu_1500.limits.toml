# Speed grade of 1.5 GHz: clk_core 666.6 ps at the slow corner in
# functional mode. Every other limit and goal is that of the 1.35 GHz grade.
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 1.5
macro_mw.fakeregfile_64x64 = 0.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_tel"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_tel"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.335]

[[timing.port]]
name = "tel_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[goal]]
figure = "bench_frame_cycles"
max = 10240

[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline fixed at RTL freeze from 63% starting utilization:
# die 554.364 x 420.120 um (core 550.044 x 415.800 um), 1.32:1.
[[goal]]
figure = "die_area_um2"
max = 232900
