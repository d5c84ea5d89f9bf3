DCU integration notes
=====================

The DCU is delivered as a hard block in two speed grades, both built from
one checkout from release 3.1 on. The 1.35 GHz grade runs clk_core at
740.7 ps at the slow corner. Its layout is built on the installed kit,
frozen, and then takes the late kit update by ECO, and the ECO layout is
its hand-off. The 1.5 GHz grade runs clk_core at 666.6 ps and is built on
the late kit update from synthesis on. For each grade ``make views``
writes the GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF and the SDC of each mode, under build/dcu_eco/views for the
1.35 GHz grade (``GRADE=1350``) and under build/dcu_1500/views for the
1.5 GHz grade (``GRADE=1500``). The abstracts that integration reads (LEF,
Liberty, SDC) are committed under views/1350 and views/1500. Release 2.1's
hand-off is still rebuilt from commit cd38423 with its views. Ports,
packets and registers are in the interface notes.

Both grades are drop-ins for release 2.1's hand-off: the outline, every
pin's place, layer and shape, the pin order and the supply pins are those
of release 2.1's abstract (release 3.0's LEF was byte for byte the same,
and make check-pins compares each layout with it). Every port behaves
cycle for cycle as in release 2.1's hand-off, except in two cases that
release 3.2 changes:

* A sink may hold m_axis_tready low until it sees m_axis_tvalid. Release
  2.1 stopped the input at every edge with m_axis_tready low, even with
  nothing to send, so such a sink hung; now only a beat held on m_axis
  stops the input.
* A start marker inside a frame leaves L = 8 cycles after its acceptance,
  like every other beat, and opens the next frame at once. That frame is
  armed at the marker from terms that the basis unit formed ahead, with
  the telemetry words and register writes that the interface notes bound.
  Release 2.1 held the marker through a drain and a new arming, and it
  left 58 cycles after its acceptance.

A sink may wait for m_axis_tvalid, but full rate and the fixed latency need
m_axis_tready high before m_axis_tvalid rises: a beat held on m_axis stops
the input until the output path is empty.

make lockstep runs release 2.1's hand-off beside the design with exactly
these two changes carried into it as patches (tests/lockstep), and every
output port is equal at every edge.

What differs between the grades is the clock period, the clock's insertion at the
ports, the power, and the reset's minimum length in ns, which stays 64
clk_core cycles (47.4 ns at 740.7 ps, 42.7 ns at 666.6 ps).

Pins
----

The block is 554.364 x 420.120 um. All signal pins are on M4 to M7, and
every one is on the edge given below.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - edge, layers
     - position along the edge (um)
   * - s_axis_tdata[127:0], s_axis_tuser[1:0], s_axis_tlast, s_axis_tvalid
     - in
     - west, M4 and M6
     - y 171.0 to 249.1, the band between the memory rows
   * - s_axis_tready
     - out
     - west, M4
     - y 208.9
   * - m_axis_tdata[127:0], m_axis_tuser[1:0], m_axis_tlast, m_axis_tvalid
     - out
     - east, M4 and M6
     - y 171.0 to 249.1
   * - m_axis_tready
     - in
     - east, M4
     - y 208.9
   * - clk_core, clk_tel, rst_core_n, rst_tel_n
     - in
     - south, M5 and M7
     - x 269.1 to 276.7, at the notch
   * - tel_data[31:0], tel_valid
     - in
     - south, M5 and M7
     - x 268.5 to 286.9
   * - sb_busy, sb_error, sb_frame_done
     - out
     - south, M5 and M7
     - x 267.5 to 267.6
   * - scan_en, test_mode, scan_in[31:0]
     - in
     - south, M5 and M7
     - x 267.7 to 286.9
   * - scan_out[31:0]
     - out
     - south, M5 and M7
     - x 275.2 to 279.8

The supplies VDD and VSS are pins on M9 straps across the full height. The
block uses M1 to M7 for signals, and M8 and M9 for its power mesh. Nothing
of the parent may route over the block.

Port timing
-----------

Every port but the telemetry inputs is launched or captured on the rising
edge of clk_core, and the telemetry inputs on the rising edge of clk_tel.
The port budgets count from the mean clock arrival at the block's
registers, midway between the early and the late arrival, as in the
specification. The parent balances its registers at the block's ports
against that mean arrival.

The figures below are from the OpenRCX extraction of each grade's release
3.4 hand-off layout, the 1.35 GHz grade's ECO layout (run eco-34) and the
1.5 GHz layout (run grade-34), one session per corner (``make check-skew``,
its port reference lines), over the 18,283 clk_core register clock pins
(the spare flops included) and the 56 memory clock pins, and over the 165
clk_tel registers. Insertion is the late arrival at the clock pin, skew
the worse of the late and early spreads.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.35 GHz, SS
     - TT
     - FF
     - 1.5 GHz, SS
     - TT
     - FF
   * - clk_core mean arrival (port reference)
     - 392.1 ps
     - 293.8 ps
     - 238.6 ps
     - 395.9 ps
     - 297.7 ps
     - 242.5 ps
   * - clk_core insertion, late
     - 410.3 to 442.9 ps
     - 306.7 to 331.9 ps
     - 247.0 to 269.5 ps
     - 415.2 to 455.5 ps
     - 310.0 to 341.6 ps
     - 251.3 to 278.4 ps
   * - clk_core skew
     - 32.6 ps
     - 25.2 ps
     - 22.5 ps
     - 42.0 ps
     - 32.1 ps
     - 27.2 ps
   * - clk_tel mean arrival
     - 202.1 ps
     - 153.9 ps
     - 126.2 ps
     - 194.6 ps
     - 147.1 ps
     - 120.0 ps
   * - clk_tel insertion, late
     - 215.4 to 220.3 ps
     - 163.5 to 168.6 ps
     - 133.0 to 139.4 ps
     - 205.7 to 210.4 ps
     - 156.4 to 159.7 ps
     - 126.9 to 130.6 ps

Release 2.1's hand-off had a mean arrival of 394.4 ps at SS, so a parent
balanced for it sees the clock of the 1.35 GHz hand-off 2.3 ps earlier and
that of the 1.5 GHz layout 1.5 ps later at the slow corner.
The block gates the clock of most registers between frames, which the
parent cannot see at the ports.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - s_axis_tdata, tuser, tlast, tvalid, m_axis_tready
     - input delay 0 to 300 ps
     - clk_core
   * - m_axis_tdata, tuser, tlast, tvalid, s_axis_tready, sb_*
     - output delay 0 to 335 ps
     - clk_core
   * - tel_data, tel_valid
     - input delay 0 to 2.5 ns
     - clk_tel
   * - scan_in, scan_out
     - 0 to 1.0 ns in both modes; functional mode checks hold only
     - the chain's clock (chain 31 clk_tel)
   * - scan_en
     - input delay 0 to 1.0 ns in shift mode, held at 0 in functional mode
     - clk_core and clk_tel

Each input is driven by a BUFx2_ASAP7_75t_R and each output is loaded by
3 fF in the block's constraints. The reset ports are timed by a maximum
delay alone, since each enters a two-flop synchronizer.

Power
-----

The supplies are VDD and VSS at 0.7 V. Their pins are the M9 straps of the
block's grid, 1.6 um wide at a pitch of 21.6 um, 26 for each net, running
the full height of the core (y = 2.15 to 417.97 um). The VDD straps start
at x = 8.16 um and the VSS straps at x = 5.36 um. Below them the grid has
M8 straps of the same width and pitch, M7 straps of 0.544 um at 10.8 um,
M6 straps of 0.288 um and M5 straps of 0.12 um at 5.4 um, and M1 and M2
rails on every row. Each memory's M4 supply pins are joined to the grid by
M5 straps at a 2.7 um pitch over the memory.

Sign-off holds every M9 strap at the supply along its length. In release
3.0's 1.5 GHz layout the workload's average power at 666.6 ps is 359.4 mW,
the memories counted at 1.5 mW for each 2048x39 and 0.5 mW for each 64x64
(signoff-30-record), and the worst static drop in the block is 2.55% (17.9
mV) (signoff-30). At TT, with the activity of the bench's sustained
workload at 666.6 ps, its standard cells draw 60.61 mW while frames stream
and 0.947 mW with no frame in flight, 1.6% of full load (make check-power,
run grade-12). Release 2.1's hand-off drew 52.60 and 0.663 mW at 740.7 ps.
Between frames the clocks of the unit's branches stop, so the idle figure
depends on the gating. The power of each grade's release 3.1 hand-off
layout is given in the README's table for that grade, and the limits of
both grades in the specification (section "Power").

The parent must hold every M9 strap of each net at the supply along its
length. The drop in the parent's own grid up to those straps comes on top
of the block's.

Resets
------

* clk_core and clk_tel are asynchronous to each other, and both must run
  through every reset.
* rst_core_n and rst_tel_n are asserted asynchronously and must be held low
  for at least 64 clk_core cycles and 8 clk_tel cycles. They may be released
  in any order. Control outputs fall within 6 clk_core cycles of rst_core_n
  going low.
* Reset does not clear the coefficient store or the column tables. After
  power-up the host loads both with configuration packets before the first
  frame.
* s_axis_tready is low from the fifth clk_core edge after rst_core_n is
  first sampled low, as in release 2.1's hand-off. A beat taken at the four
  edges before is dropped by the reset, like every beat that has not
  reached the output register.

Spare cells
-----------

The layout carries 483 spare cells in 21 clusters, one at each unit's
centroid after the first global placement (the input and output stages,
the configuration unit, the drift estimator, the notch, each lane and each
column table), with their inputs tied low by 105 TIELOx1 cells and their
outputs open. Each cluster has two each of NAND2x1, NOR2x1, AND2x2 and
OR2x2, one each of AO21x1, OA21x2 and XOR2x1, four INVx2, six BUFx4f and two
SDFHx1, all LVT and none banned by the kit update. The spare flops are on
the scan chains with D tied low, on their unit's gated clock, except one
each on the always-on branch in the input and output stages and one on
clk_tel in the notch. A fix that takes a gated spare flop must also add the
flop's change condition to that gate's enable. The placement's list of
spares is reports/spares.txt in the placement's build folder (build/dcu
for the 1.35 GHz grade, whose ECO moves no spare, and build/dcu_1500 for
the 1.5 GHz grade), and make check-spares holds each layout to it.

Test mode
---------

* scan_en and test_mode are static in functional operation and held at 0.
  In shift mode scan_en is timed as data, with 1.0 ns outside the block
  against each clock, so it may change between a shift and a capture
  cycle at 250 MHz.
* In shift mode both clocks run at 250 MHz, and the 32 chains are shifted
  from scan_in to scan_out. Chain 31 is clocked by clk_tel and the others by
  clk_core. A chain may invert its data, since the scan flops have only an
  inverted output. The chain lengths and inversions are written next to the
  routed database (scan/chains.txt under build/dcu_eco for the 1.35 GHz
  grade's hand-off and under build/dcu_1500). The spare flops shift like
  every other flop.
* In test_mode the memories are disabled. The reset synchronizers are on
  the chains and are not bypassed.
* Shifting leaves every flop in an arbitrary state. To leave test mode
  without writing stray words into the memories, drop scan_en, hold both
  reset ports low for at least 8 clk_core cycles and 8 clk_tel cycles while
  test_mode is still 1, and only then drop test_mode.

What the views leave out
------------------------

* The Liberty models are of the functional mode. The shift mode's
  constraints are in views/dcu_shift.sdc, but there is no timing model for
  it.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  so they can be tighter than the block.
* The memories have typical timing views only, so every figure that
  touches them is an estimate at the slow and fast corners, and their power
  is the stated figure, not a simulation.
* The kit has one set of extraction rules, so the three SPEF files are the
  same OpenRCX extraction, with the vias' resistance, as sign-off's. Each
  Liberty model was written in a session of its own corner.
* The LEF is an abstract: every routing layer used inside the block is
  marked as blocked over the block.
* The Liberty models read a gate whose two inputs carry one signal as the
  sign-off reads it, one input at a time (since release 1.2).
* Crosstalk is in no view. Under the project's bound (coupling counted
  twice at SS, left out at FF) setup inside release 3.0's 1.5 GHz layout
  (run grade-12) goes negative by up to 85.9 ps on 257 func endpoints,
  mostly on the configuration broadcast, and hold at the s_axis_tdata
  inputs by up to 14.5 ps on 48 endpoints (runs/grade.rst). From release
  3.1 every layout pads the hold endpoints that go negative under the
  bound, where their setup slack allows, and the 1.35 GHz grade does so
  again in its ECO. The parent's own nets along the block's pin edges
  couple to the pins' wires, which the block's extraction does not see.
