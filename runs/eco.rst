eco-1: the late kit update on the frozen database
=================================================

The update raises the wire capacitance per unit length of M2 to M7 by 10%
and bans every SLVT flop, latch and clock gate and every xp33 AOI and OAI
cell. ``make kit`` writes the changed copy of the kit (build/kit) and checks
it against the installed one figure by figure, and ``make eco``
(flow/eco.tcl) applies it to the frozen routed database of run final-3
(commit 253ae06). The ECO bars the 108 banned masters, replaces any
instance of them, repairs both modes at the three corners with the updated
RC, routes incrementally and extracts with the updated rules. It never
reruns synthesis, placement or the clock trees.

What the ECO changed
--------------------

The frozen design uses none of the banned masters, so the ECO replaced no
instance. Setup met its 10 ps aim in every mode and corner before any edit,
so setup repair changed nothing. The hold repair padded the endpoints that
meet hold by less than its margin of 8 ps, with coupling and variation in
view, and one cell was resized for slew::

    replaced 0 banned instances
    cells added: 114
    cells removed: 0
    cells resized: 1
    cells moved: 0
    nets rerouted: 220
    router violations: 0

The sign-off's frozen check agrees: 114 cells added, 1 resized, 0 moved and 0 removed, and 223 nets rerouted by its count. The outline, the pins,
their order, the memories' places, the logic and the clock tree are those of
the frozen layout. The floorplan check holds the ECO layout to the frozen
outline, 48 memory places and 374 pin shapes.

Slack by path class
-------------------

Each column is the same timing: OpenRCX extraction of the layout's DEF and
one session per mode and corner with the specification's derates
(``make kit-trial eco-timing``). Before is the frozen layout with the
installed rules, unrepaired is the same layout with the updated rules, and
after is the ECO layout with the updated rules. Slacks in ps; a class shown
as over 100 has no endpoint within 100 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - class
     - before
     - unrepaired
     - after ECO
   * - func SS
     - all setup endpoints
     - +40.0
     - +35.4
     - +31.2
   * - func SS
     - memory address and write (configuration to the coefficient memories)
     - +76.7
     - +52.4
     - +31.2
   * - func SS
     - 128-bit buses across the band, ports, input and output stages
     - +40.0
     - +35.4
     - +36.0
   * - func SS
     - lane arithmetic
     - +45.7
     - +40.7
     - +40.7
   * - func SS
     - control and telemetry
     - +55.6
     - +51.5
     - +51.5
   * - func SS
     - coefficient read, scan shift
     - over 100
     - over 100
     - over 100
   * - func TT, FF
     - all setup endpoints
     - +148.0, +204.0
     - +145.8, +202.6
     - +145.3, +201.7
   * - shift SS, TT, FF
     - all setup endpoints
     - +502.3, +585.0, +629.9
     - +498.2, +582.3, +628.3
     - +498.2, +582.3, +628.3
   * - both modes, SS, TT, FF
     - hold
     - +26.0, +13.8, +5.9
     - +30.2, +17.9, +8.9
     - +40.6, +26.9, +15.2
   * - func SS, FF
     - clk_core sink spread
     - 35.4, 20.2
     - 38.6, 21.0
     - 38.6, 21.0
   * - every run
     - slew and capacitance violators
     - 0
     - 0
     - 0

Nothing failed at the new RC before the repair. The update costs the most
on the memory address and enable broadcast from the configuration unit
(-24.3 ps), and the ECO's hold buffers take another 21 ps there, which is
now the worst path of the block::

    Startpoint: u_config.access[241]$_DFFE_PP_
    Endpoint: g_lane[4].u_lane.g_bank[0].u_bank.u_ram
         1   13.4   54.3   39.4  926.1 ^ rebuffer10350/Y (BUFx3_ASAP7_75t_SL)
         1    5.7  133.7  106.1 1032.3 ^ hold22319/Y (HB1xp67_ASAP7_75t_R)
                   100.3    1.2 1033.4 ^ g_lane[4].u_lane.g_bank[0].u_bank.u_ram/ce_in (fakeram7_2048x39)
                          370.8 1111.5   clock network delay (propagated)
                                1064.6   data required time
                                  31.2   slack (MET)

Hold gains everywhere, because the mean clock arrival that the port
budgets count from moves later with the clock wires' capacitance, and the
ECO adds hold buffers besides.

Block figures before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (signoff-3)
     - ECO (signoff-eco-1)
     - from
   * - setup slack, worst of both modes and three corners (sign-off)
     - +40.3 ps
     - +31.0 ps
     - sign-off
   * - hold slack (sign-off)
     - +5.7 ps
     - +15.2 ps
     - sign-off
   * - SLVT share
     - 17.1% of 66,422 cells
     - 17.1% of 66,536 cells
     - check-cells
   * - banned instances
     - 0
     - 0 (0 replaced)
     - check-cells, eco log
   * - clk_core skew, registers and memory clock pins, SS
     - 33.3 ps
     - 36.3 ps
     - check-skew
   * - clock latency (sign-off figure)
     - 386 ps
     - 396 ps
     - sign-off
   * - static IR drop
     - 2.31% (16.18 mV)
     - 2.31% (16.19 mV)
     - sign-off
   * - power, workload, with the memories' stated power
     - 327.5 mW
     - 328.6 mW
     - sign-off
   * - standard cells at full load and idle, TT
     - 52.34 and 2.80 mW (5.3%)
     - 52.36 and 2.80 mW (5.3%)
     - check-power
   * - cell area
     - 10,911 um2
     - 10,918 um2
     - sign-off

.. image:: layout.png
   :width: 480

The picture is the ECO layout, which differs from the frozen one
(layout_frozen.png) only by the 114 hold buffers and one resized cell.

Not checked
-----------

* The per-class tables come from our own timing sessions. The sign-off
  timed both layouts in full and gives the worst slacks in the table above.
* The memories have typical timing views only, so the memory classes are
  estimates.
* The kit update changes only the capacitance. Crosstalk is not analysed
  by the sign-off or by us.
