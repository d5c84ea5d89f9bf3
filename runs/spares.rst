Spare cells in the frozen layout
================================

Release 2.1 puts 483 spare cells and 105 tie cells into the frozen layout
(flow/spares.tcl, section "Spare cells" of the specification), so that a
logic fix after tape-out can be made in metal. The RTL is release 2.0's.
Four layouts were drawn before the flow was settled, in a build folder of
their own (runs spares-1 to spares-4), and the settled flow then gave
final-8, eco-6 and reset-1 in the project's build folder.

First layouts
-------------

spares-1 placed the spares but left the spare flops free through the
placement's repair, which swapped their Vt (SDFHx1 LVT to RVT). The spares
must stay out of timing repair, so spares-2 holds the spare flops with
dont_touch from placement on and frees them only for the tree builder,
which connects their clock pins.

spares-2 came out with a hold miss at FF on three input-port paths into the
input stage, which the route stage's repair had met on global-route
parasitics::

    hold  -1.61  u_ingress.in_data[38]$_DFFE_PP_/D  s_axis_tdata[38]
    hold  -0.74  u_ingress.in_data[45]$_DFFE_PP_/D  s_axis_tdata[45]
    hold   0.91  u_ingress.in_data[79]$_DFFE_PP_/D  s_axis_tdata[79]

The path is one input buffer from the pin to the register, and the capture
clock at that register arrives 38 ps after the port reference at FF, with
the 5% derate. Extraction read the path up to 22 ps worse than the repair's
estimate. The last layout stage (flow/finish.tcl) now reads the routed
layout's own extraction and timing (make's route.spef and route_timing),
and gives each hold endpoint under 4 ps a delay cell in front of its pin,
with every other cell locked in place. In spares-3 that padded the three
endpoints and left +5.11 ps.

spares-4 took the review's changes to the spare flops (one each on the
always-on branch in the input and output stages, one on clk_tel in the
notch, rows 48 to 54 of the design review). Its draw of placement missed
setup on the configuration unit's broadcast to the coefficient banks::

    setup  -6.63  g_lane[4].u_lane.g_bank[4].u_bank.u_ram/addr_in[1]  u_config.access[214]$_DFFE_PP_/QN

The route stage repairs to 20 ps on global routes, and extraction read this
wire-dominated path 27 ps worse. Three draws of the same flow had given
+0.4 to +53.6 ps before (runs/congestion.rst). The last stage now also
repairs setup under 20 ps on the extracted parasitics, without moving a
cell. In spares-4 it swapped the Vt of two cells and the path came out at
+38.4 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - clk_core skew SS / TT / FF (ps)
   * - final-7 (release 2.0)
     - no spares
     - +45.41
     - +8.98
     - 47.6 / 33.8 / 25.7
   * - spares-1
     - spares, flops free in repair
     - +32.09
     - +3.23
     - 34.6 / 31.4 / 32.0
   * - spares-2
     - spare flops held
     - +14.51
     - -1.61
     - 32.1 / 22.5 / 22.0
   * - spares-3
     - hold pads on the routed extraction
     - +14.51
     - +5.11
     - 32.1 / 22.5 / 22.0
   * - spares-4
     - spare flop clocks of the review; setup repair on the routed extraction
     - +38.40
     - +6.24
     - 33.8 / 27.5 / 23.8

Figures are the flow's own timing after OpenRCX extraction, worst of both
modes. The spares moved the placement enough that every layout is a new
draw, so the changes between rows are not the spares' own cost alone.
