eco-3: the late kit update on the frozen database
=================================================

The update raises the wire capacitance per unit length of M2 to M7 by 10%
and bans every SLVT flop, latch and clock gate and every xp33 AOI and OAI
cell. ``make kit`` writes the changed copy of the kit (build/kit) and checks
it against the installed one figure by figure. ``make eco`` then works on
the frozen routed database of run final-5 (commit f6d94a6, the layout of
final-4 byte for byte):

1. It extracts the frozen layout with OpenRCX, the updated rules and the
   vias' resistance, and times each mode and corner in a session of its own
   (build/eco/before), as sign-off times it. Since release 1.2 the timing
   sessions read gates whose inputs carry one signal as the sign-off does
   (runs/extraction.rst).
2. It times the same layout under the crosstalk bound's hold reading: the
   fast corner with every coupling capacitance left out, one mode a session
   (build/eco/before_bound, runs/crosstalk.rst).
3. flow/eco.tcl bars the 108 banned masters and replaces any instance of
   them. It repairs setup only at endpoints under 10 ps, hold only at
   endpoints under 6 ps, and slew or capacitance only where violated, with
   the clock network's nets and cells held. The layout tool is told not to
   pad hold endpoints that meet the margin, and hold cells keep setup above
   10 ps. It puts one delay cell in front of each endpoint that goes
   negative under the crosstalk bound. Only new and resized cells are
   legalized, and only their nets are routed again.
4. It extracts and times the ECO layout the same way (build/eco/timing).

The setup margin allows for the coupling of rerouted nets. The hold margin
allows for flat timing at the parent, which can read hold inside a block a
few picoseconds worse than the block alone.

What the ECO changed
--------------------

The frozen design uses none of the banned masters, and at the updated RC no
endpoint is under either margin and no net breaks a slew or capacitance
limit. Under the crosstalk bound, 11 hold endpoints of the input stage go
negative, and each gets a delay cell (build/eco/reports/eco_summary.txt and
eco_crosstalk_hold.txt; hold at FF in ps)::

    endpoints under the setup margin of 10.0 ps before: 0
    endpoints under the hold margin of 6.0 ps before: 0
    slew, capacitance and fanout violators before: 0
    banned instances replaced: 0
    cells added: 11
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets rerouted: 22
    router violations: 0

.. list-table::
   :header-rows: 1

   * - endpoint (D pin)
     - under the bound, before
     - own timing, before
     - own timing, after
   * - u_ingress.in_data[7]
     - -5.81
     - +32.92
     - +48.83
   * - u_ingress.in_data[39]
     - -4.52
     - +12.29
     - +28.89
   * - u_ingress.in_data[95]
     - -3.33
     - +21.34
     - +39.24
   * - u_ingress.in_data[91]
     - -3.03
     - +14.04
     - +31.19
   * - u_ingress.in_data[57]
     - -3.00
     - +13.61
     - +31.03
   * - u_ingress.in_data[41]
     - -1.83
     - +14.92
     - +31.64
   * - u_ingress.in_data[79]
     - -1.66
     - +15.61
     - +33.76
   * - u_ingress.in_data[58]
     - -1.18
     - +15.26
     - +32.74
   * - u_ingress.in_data[3]
     - -0.93
     - +21.80
     - +38.01
   * - u_ingress.in_data[21]
     - -0.64
     - +34.59
     - +46.97
   * - u_ingress.in_data[33]
     - -0.23
     - +19.73
     - +31.62

The cells are HB1xp67_ASAP7_75t_R, named xtalk_hold*. At SS, in_data[7]
keeps +77.1 ps of setup (+110.0 ps in the release 1.1 sign-off),
in_data[21] +84.9 ps, and the other nine more than 100 ps. The ECO layout's
worst hold under the bound is then +0.45 ps.
Release 1.1's ECO changed no cell on the same evidence without the bound,
and release 1.0's added 114 hold cells because the layout tool padded
endpoints that met its margin.

Which files each sign-off reads
-------------------------------

Each layout stage writes its database (.odb) and a DEF of it in the same
step. The sign-off's OpenROAD cannot read the layout tool's databases: named
in [files] or as frozen.start, the ECO's database stops the run with
``Error: incompatible database schema revision 0.139 > 0.129`` (run
so-odb-1, signoff 1.6d, ``--only frozen``). Both configurations therefore
name the DEF files:

.. list-table::
   :header-rows: 1

   * - configuration
     - netlist (files.synth)
     - layout (files.def)
     - GDS (files.gds)
     - frozen.start
   * - signoff/dcu.toml (frozen layout)
     - build/dcu/dcu.v
     - build/dcu/final.def
     - build/dcu/dcu.gds
     - none
   * - signoff/dcu_eco.toml (ECO layout, the hand-off)
     - build/dcu/dcu.v
     - build/eco/final.def
     - build/eco/dcu.gds
     - build/dcu/final.def, keeping ports, pins, pin order, outline, logic and the clock tree

At release 1.1 the ECO changed no cell, its DEF equalled the frozen DEF byte
for byte, and the frozen check stopped ("frozen.start is the final layout
itself"). With the 11 cells the two files differ, and the frozen check runs
and passes (run so-frozen-1, then signoff-eco-3): every kept item has 0
changes, with cells_added 11, cells_removed 0, cells_resized 0, cells_moved
0 and nets_rerouted 22, within the goals cells_moved and cells_removed of
at most 0. ``make check-frozen``, which stood in at release 1.1, has left
``make signoff``.

Slack by path class
-------------------

Each column is timed the same way: OpenRCX, one session per mode and
corner, the specification's derates (``make eco-timing``, release build).
Before is the frozen layout with the installed rules, unrepaired the same
layout with the updated rules, and after the ECO layout. Slacks in ps; a
class shown as over 100 has no endpoint within 100 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - class
     - before
     - unrepaired
     - after ECO
   * - func SS
     - all setup endpoints
     - +51.7
     - +48.3
     - +48.3
   * - func SS
     - memory address and write (configuration to the coefficient memories)
     - +77.4
     - +54.7
     - +54.7
   * - func SS
     - 128-bit buses across the band, ports, input and output stages
     - +63.2
     - +59.2
     - +59.2
   * - func SS
     - lane arithmetic
     - +51.7
     - +48.3
     - +48.3
   * - func SS
     - control and telemetry
     - +64.9
     - +60.7
     - +60.7
   * - func TT, FF
     - all setup endpoints
     - +165.3, +217.6
     - +163.8, +203.3
     - +163.8, +203.3
   * - shift SS, TT, FF
     - all setup endpoints
     - +502.0, +584.8, +629.8
     - +497.8, +582.1, +628.2
     - +497.8, +582.1, +628.2
   * - both modes, SS, TT, FF
     - hold
     - +31.8, +17.6, +7.4
     - +34.8, +21.3, +9.0
     - +34.8, +21.3, +9.0
   * - func SS, TT, FF
     - clk_core sink spread, late
     - 32.0, 22.5, 21.8
     - 34.9, 24.6, 22.3
     - 34.9, 24.6, 22.3

The update costs the most on the memory address and enable broadcast from
the configuration unit (-22.7 ps), whose long wires carry the 10% directly.
Read as the sign-off reads it, that class keeps 54.7 ps; the worst path of
the block at the updated rules is lane arithmetic at +48.3 ps. Release 1.1
quoted the broadcast at +42.9 ps, 11.9 ps lower, because the flow's timer
then read an AOI322 whose A2 and A3 share a net as switching both at once
(runs/extraction.rst). Hold gains at every corner, because the clock
arrives later at the registers with the clock wires' capacitance, and the
port budgets count from that later mean arrival.

The repair, tried
-----------------

At release 1.1 the repair was tried once on the same database with a hold
margin of 20 ps in place of 6 (run eco-trial-2, ``make eco
ECO_DIR=build/ecotrial ECO_HOLD_MARGIN_PS=20``). It added 257 cells and
routed 512 nets again with no router violation, brought hold to +40.9 /
+29.2 / +20.0 ps at SS / TT / FF, and cost the memory address broadcast
10.3 ps of setup (+42.9 to +32.6 ps as the flow then read it). Of the 208
endpoints under that margin, 22 were memory input pins (hold time 50 ps)
and most others the input stage's registers behind the stream ports. The
trial's layout is not the hand-off, and it was not repeated at release 1.2.

Block figures before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (signoff-5)
     - ECO (signoff-eco-3)
     - from
   * - setup slack, worst of both modes and three corners
     - +51.7 ps
     - +48.3 ps
     - sign-off
   * - hold slack
     - +7.6 ps
     - +8.6 ps
     - sign-off
   * - SLVT share
     - 18.5% of 66,380 cells
     - 18.5% of 66,391 cells
     - check-cells
   * - banned instances
     - 0
     - 0 (0 replaced)
     - check-cells, eco log
   * - clk_core skew, registers and memory clock pins, SS / TT / FF
     - 32.5 / 22.5 / 21.8 ps
     - 35.4 / 24.6 / 22.3 ps
     - check-skew
   * - clk_core mean arrival at SS (port reference)
     - 385.3 ps
     - 395.3 ps
     - timing sessions
   * - static IR drop, VDD / VSS
     - 2.31% / 2.28% (16.2 / 16.0 mV)
     - 2.31% / 2.29% (16.2 / 16.0 mV)
     - sign-off
   * - power, workload, with the memories' stated power
     - 327.7 mW
     - 328.8 mW
     - sign-off
   * - standard cells at full load and idle, TT
     - 52.53 and 2.81 mW (5.4%)
     - 52.53 and 2.81 mW (5.4%)
     - check-power
   * - cell area
     - 10,904.6 um2
     - 10,905.2 um2
     - sign-off

.. image:: layout.png
   :width: 480

The picture is the ECO layout (layout_frozen.png is the frozen one); the 11
cells are too small to see at this scale.

Not checked
-----------

* The per-class tables come from our own timing sessions. The sign-off
  timed both layouts in full and gives the worst slacks in the table above.
* The memories have typical timing views only, so the memory classes are
  estimates.
* The kit update changes only the capacitance. Crosstalk is bounded, not
  analysed (runs/crosstalk.rst).
