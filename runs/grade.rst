grade-12: the 1.5 GHz layout
============================

The grade's layout is run grade-12: release 2.1's function with the two
timing changes of the RTL (runs/grade_trial.rst), on the updated kit, at
666.6 ps, four threads. It is the layout of grade-8 with the south pins'
shapes set to release 2.1's rectangles in the last stage, which changes no
cell and no wire.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - grade-12
     - release 2.1 hand-off (reset-1), 740.7 ps
   * - func setup, SS (flow's extraction)
     - +14.47 ps
     - +13.4 ps (sign-off)
   * - hold, FF
     - +5.35 ps
     - +7.0 ps (sign-off)
   * - clk_core skew, SS / TT / FF
     - 42.0 / 29.7 / 29.5 ps
     - 36.7 / 28.7 / 25.2 ps
   * - cells, SLVT
     - 70,408, 26.4%
     - 66,977, 19.2%
   * - idle, full load (TT, at the grade's period)
     - 0.947 mW, 60.61 mW
     - 0.663 mW, 52.60 mW at 740.7 ps
   * - router violations, banned masters
     - 0, 0
     - 0, 0

Paths by class
--------------

Worst func setup at SS by class (make stage-timing), in ps, for grade-6,
the grade's flow before the two RTL changes, and grade-12 after them:

.. list-table::
   :header-rows: 1

   * - class
     - placed, before
     - placed, after
     - tree, after
     - routed, after
     - final, after
   * - ports
     - -8.3 (u_egress.count[4] from m_axis_tready)
     - +40.7 (u_ingress.tready from s_axis_tvalid)
     - -4.8
     - -23.2
     - +20.1
   * - configuration broadcast to the banks
     - +22.7
     - +9.5
     - -93.0
     - -12.9
     - +14.5
   * - 128-bit buses across the band
     - +46.1
     - +55.6
     - +8.7
     - +25.1
     - +25.1
   * - lane arithmetic
     - -10.9
     - +18.8
     - +2.1
     - +31.3
     - +31.3
   * - control and telemetry
     - +13.0
     - +30.4
     - +2.7
     - +43.9
     - +43.9
   * - coefficient read
     - +88.5
     - >= 100
     - +75.3
     - >= 100
     - >= 100

After the output-stage change the endpoint u_egress.count[4] has over 100
ps of placed slack (it was -8.3 ps); the worst port path is now the input
into s_axis_tready's register. The distribution stage's last hop has over
100 ps of placed slack before and after the lane groups, which were made for
the clock gates' spread, not for slack.

Routing rule and crosstalk bound
--------------------------------

Double spacing on the 1,560 read data nets and the configuration broadcast
(about 2,000 nets from u_config.access through their repeaters), compared
on one placement and tree (grade-3 against the same flow with
``ROUTE_RULES=0``):

.. list-table::
   :header-rows: 1

   * - figure
     - no rule
     - double spacing
   * - read data nets: coupled share, capacitance a net
     - 57.8%, 26.33 fF
     - 21.1%, 18.83 fF
   * - broadcast nets: coupled share, capacitance a net
     - 63.9%, 12.20 fF
     - 30.6%, 9.34 fF
   * - func setup, SS, the flow's extraction
     - +19.92 ps
     - +15.19 ps
   * - func setup under the bound
     - -97.29 ps
     - -71.30 ps
   * - negative endpoints under the bound (broadcast among them)
     - 634 (452)
     - 209 (37)
   * - global route overflow, router violations
     - 
     - 70 tracks on 64 edges, 0

On grade-12 the bound gives -85.94 ps of func setup on 257 endpoints (112 on
the broadcast, 97 on the buses, 29 on the read-back of column and
coefficient words into u_config.response_data, 16 on ports, 3 in the lanes),
and -14.47 ps of hold at FF on 48 endpoints, all at the s_axis_tdata inputs.
The aim of no negative endpoint under the bound is not met. The layer change
of the broadcast to M6 and M7, the plan's next step, was not tried in this
release. The bound is an estimate, not an analysis.

Agreement and the memory endpoint of release 2.1
-------------------------------------------------

The flow's timing of grade-12 agrees with its sign-off (signoff-30-record)
within 0.11 ps at func SS and 0.62 ps in shift mode on the worst slacks,
but not on two port paths, which keep over 100 ps of slack: func FF setup
(+141.81 ps in the flow, +169.42 ps in sign-off) and func TT setup (3.37 ps
apart). Port paths count from the budget's reference pin, which the two
timers read from opposite sides (runs/extraction.rst). By endpoint, between
registers and memories, one endpoint misses the 2 ps: lane 3's column table
wen_in at func SS, +87.39 ps in the flow and +82.86 ps in sign-off. Traced
by make path-compare's scripts, the gap lies at one gate::

    g_lane[3].u_lane.g_table[0].u_table._084_/Y  AOI21xp5  slew 51.50 / 62.69 ps  arrival 737.31 / 737.21
    hold20575/Y  HB3xp67  delay 130.57 / 135.10 ps

The arrival is the same, but the flow gives the AOI21's output the slew of
the arc on the path and sign-off the worst slew over its input arcs, so the
delay cell after it is 4.5 ps slower in sign-off. The miss is listed in
signoff/pending.

Release 2.1 left one endpoint untraced: lane 7, bank 3, ce_in, setup at SS
on the kit-update ECO layout, where the flow read +93.27 ps and the sign-off
+90.41 ps. make path-compare's scripts, run on that layout and the
sign-off's own session script, put the whole gap at one gate::

    flow:     g_lane[7].u_lane._05223_/Y  NOR2xp33  slew 36.87  ->  _002_/B1  AO32x1  48.44 ps
    sign-off: g_lane[7].u_lane._05222_/Y  NOR2xp33  slew 49.76  ->  _002_/B2  AO32x1  52.61 ps

Both timers have the falling edge at _05222_/Y at the same time (858.38 and
858.36 ps), but the flow gives it a slew of 31.8 ps, that of the arc from
its A input on the path, and the sign-off 49.8 ps, the worst slew over the
gate's input arcs. With that slew the AO32's arc from B2 is the slower one
in the sign-off (52.61 ps against 48.31 through B2 in the flow), so the two
timers report paths through different pins of the AO32 and differ by 2.86
ps. It is the cause that release 2.0 found at its register endpoints.
