eco-2: the late kit update on the frozen database
=================================================

The update raises the wire capacitance per unit length of M2 to M7 by 10%
and bans every SLVT flop, latch and clock gate and every xp33 AOI and OAI
cell. ``make kit`` writes the changed copy of the kit (build/kit) and checks
it against the installed one figure by figure. ``make eco`` then works on
the frozen routed database of run final-4 (commit a480221):

1. It extracts the frozen layout with OpenRCX, the updated rules and the
   vias' resistance, and times each mode and corner in a session of its own
   (build/eco/before), as sign-off times it.
2. flow/eco.tcl bars the 108 banned masters and replaces any instance of
   them. It repairs setup only at endpoints under 10 ps, hold only at
   endpoints under 6 ps, and slew or capacitance only where violated, with
   the clock network's nets and cells held. The layout tool is told not to
   pad hold endpoints that meet the margin, and hold cells keep setup above
   10 ps. Only new and resized cells are legalized, and only their nets are
   routed again.
3. It extracts and times the ECO layout the same way (build/eco/timing).

The setup margin allows for the coupling of rerouted nets, which nothing
here analyses. The hold margin allows for flat timing at the parent, which
can read hold inside a block a few picoseconds worse than the block alone.

What the ECO changed
--------------------

Nothing. The frozen design uses none of the banned masters, and at the
updated RC no endpoint is under either margin and no net breaks a slew or
capacitance limit (build/eco/reports/eco_summary.txt)::

    endpoints under the setup margin of 10.0 ps before: 0
    endpoints under the hold margin of 6.0 ps before: 0
    slew, capacitance and fanout violators before: 0
    banned instances replaced: 0
    cells added: 0
    cells removed: 0
    cells resized: 0
    cells moved: 0
    nets rerouted: 0
    router violations: 0

The ECO layout is therefore the frozen layout, timed and extracted with
the updated rules. Release 1.0's ECO added 114 hold cells on the same
evidence, because the layout tool padded endpoints that met its margin of
8 ps. One of them, on the coefficient memories' chip enable, took that
class from +52.4 to +31.2 ps of setup.

Slack by path class
-------------------

Each column is timed the same way: OpenRCX, one session per mode and
corner, the specification's derates (``make eco-timing``). Before is the
frozen layout with the installed rules, unrepaired the same layout with the
updated rules, and after the ECO layout. The ECO's own decision reads the
unrepaired sessions, so its before and after are these columns. Slacks in
ps; a class shown as over 100 has no endpoint within 100 ps.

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
     - +42.9
     - +42.9
   * - func SS
     - memory address and write (configuration to the coefficient memories)
     - +67.2
     - +42.9
     - +42.9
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
the configuration unit (-24.3 ps), whose long wires carry the 10% directly.
It is now the worst path of the block, with 42.9 ps to spare::

    Startpoint: u_config.access[208]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane.g_bank[2].u_bank.u_ram
         2   18.5  108.5   53.0  577.1 ^ _3189_/Y (INVx2_ASAP7_75t_SL)
         1   16.7   96.2   61.8  638.9 v rebuffer13523/Y (INVx2_ASAP7_75t_SL)
         6   22.5  107.6   66.0  705.0 ^ rebuffer13522/Y (INVx3_ASAP7_75t_SL)
         1    6.8  159.7  120.7 1011.8 ^ hold22279/Y (HB1xp67_ASAP7_75t_R)
                   120.0    4.2 1016.0 ^ g_lane[2].u_lane.g_bank[2].u_bank.u_ram/addr_in[6] (fakeram7_2048x39)
                                  42.9   slack (MET)

The hold cell on that path is the frozen flow's, which meets the memories'
hold time. Hold gains at every corner, because the clock arrives later at
the registers with the clock wires' capacitance, and the port budgets count
from that later mean arrival.

The repair, tried
-----------------

Since the release ECO repairs nothing, the repair was tried once on the
same database with a hold margin of 20 ps in place of 6
(``make eco ECO_DIR=build/ecotrial ECO_HOLD_MARGIN_PS=20``):

.. list-table::
   :header-rows: 1

   * - figure
     - release ECO (6 ps)
     - trial (20 ps)
   * - hold endpoints under the margin, per-corner sessions
     - 0
     - 208
   * - the same, the repair session's own timing
     - not timed
     - 216
   * - cells added, resized, moved, removed
     - 0, 0, 0, 0
     - 257, 0, 0, 0
   * - nets routed again, router violations
     - 0, 0
     - 512, 0
   * - hold after, SS / TT / FF
     - +34.8 / +21.3 / +9.0
     - +40.9 / +29.2 / +20.0
   * - setup after, func SS
     - +42.9
     - +32.6
   * - memory address and write, func SS
     - +42.9
     - +32.6

The repair session, which loads both modes at three corners with the one
SPEF, found 216 endpoints where the per-corner sessions had listed 208, and
brought the worst hold to the margin exactly. Of the 208 endpoints, 22 are
memory input pins (hold time 50 ps) and most others are the input stage's
registers behind the stream ports (FF sessions). At the memory pins the
cells delay the memory address and enable broadcast too, which lost 10.3 ps
but kept more than the 10 ps that hold repair must leave. No other class
lost setup. The trial's layout is not the hand-off.

Block figures before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (signoff-4)
     - ECO (signoff-eco-2)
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
     - as frozen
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
     - as frozen
     - check-power
   * - cell area
     - 10,905 um2
     - 10,905 um2
     - sign-off

.. image:: layout.png
   :width: 480

The picture is the ECO layout, which is the frozen one (layout_frozen.png).

Not checked
-----------

* The per-class tables come from our own timing sessions. The sign-off
  timed both layouts in full and gives the worst slacks in the table above.
* The memories have typical timing views only, so the memory classes are
  estimates.
* The kit update changes only the capacitance. Crosstalk is not analysed
  by the sign-off or by us.
