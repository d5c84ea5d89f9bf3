DCU integration notes
=====================

The DCU is delivered as a hard block: the ECO layout, which carries the
late kit update, with its GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and the SDC of each mode (``make views``, under
build/eco/views). The abstracts that integration reads are committed under
views/ (LEF, Liberty, SDC), and those of the frozen layout before the
update under views/frozen. Ports, packets and registers are in the
interface notes (doc/interface.rst).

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

The figures below are from the OpenRCX extraction of each layout, one
session per corner (``make check-skew`` and build/*/timing), over the
17,678 clk_core register clock pins and the 56 memory clock pins, and over
the 164 clk_tel registers. Insertion is the late arrival from the clock
pin with the 5% derate, skew the worse of the late and early spreads. The
ECO layout, which is the hand-off, is the frozen layout with the updated
extraction rules, so its clock arrives later.

.. list-table::
   :header-rows: 1

   * - figure
     - layout
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - clk_core mean arrival (port reference)
     - ECO
     - 402.2 ps
     - 303.9 ps
     - 248.6 ps
   * - clk_core mean arrival (port reference)
     - frozen
     - 390.4 ps
     - 295.1 ps
     - 241.4 ps
   * - clk_core insertion, late
     - ECO
     - 414.4 to 465.6 ps
     - 314.0 to 350.5 ps
     - 258.1 to 285.9 ps
   * - clk_core insertion, late
     - frozen
     - 401.9 to 449.5 ps
     - 304.5 to 338.3 ps
     - 250.4 to 276.1 ps
   * - clk_core skew
     - ECO
     - 51.2 ps
     - 36.5 ps
     - 27.8 ps
   * - clk_core skew
     - frozen
     - 47.6 ps
     - 33.8 ps
     - 25.7 ps
   * - clk_tel mean arrival, insertion
     - ECO
     - 180.2 ps, 191.8 to 195.6 ps
     - 137.3 ps, 145.7 to 149.4 ps
     - 112.8 ps, 119.3 to 122.9 ps

These are the release 2.0 layouts (runs final-7 and eco-5). The sign-off's
clock latency figure is this mean arrival at SS: 390.3 ps for the frozen
layout and 402.1 ps for the ECO layout (runs signoff-7-record and
signoff-eco-5-record). The sign-off's skew figure, over the registers
alone, is 45.2 and 49.0 ps. Release 2.0 gates the clock of most registers
between frames, which the parent cannot see at the ports.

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

Sign-off holds every M9 strap at the supply along its length and reads a
worst static drop in the block of 2.31% (16.2 mV) for the ECO layout and
the frozen one, with the workload's average power of 329.1 mW, the memories
counted at 1.5 mW for each 2048x39 and 0.5 mW for each 64x64 (run
signoff-eco-5-record). That is 0.47 A on each rail. At TT, with the activity
of the bench's sustained workload, the standard cells draw 52.77 mW
while frames stream and 0.733 mW with no frame in flight, 1.4% of full
load (``make check-power-eco``). Between frames the clocks of the unit's
branches stop, so the idle figure depends on the gating.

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
  routed database (build/eco/scan/chains.txt).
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
  twice at SS, left out at FF) the input stage keeps +0.45 ps of hold after
  the ECO's 11 delay cells behind s_axis_tdata, and setup inside the block
  goes negative by up to 137.8 ps (runs/crosstalk.rst). The parent's own
  nets along the block's pin edges couple to the pins' wires, which the
  block's extraction does not see.
