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
registers, as in the specification. The parent balances its registers at
the block's ports against the insertion delay from the clock pin to that
mean arrival. The table gives the range of the ECO layout's insertion delay
over its registers and memory clock pins, with the late derate of 5%, from
the timing sessions of ``make eco-timing`` (OpenRCX extraction with the
updated rules). The sign-off's clock latency figure is
396 ps for clk_core (run signoff-eco-1).

.. list-table::
   :header-rows: 1

   * - clock
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - clk_core
     - 417 to 455 ps
     - 311 to 338 ps
     - 250 to 271 ps
   * - clk_tel
     - 183 to 186 ps
     - 139 to 142 ps
     - 113 to 116 ps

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
   * - scan_in, scan_out (functional mode)
     - 0 to 1.0 ns
     - the chain's clock

Each input is driven by a BUFx2_ASAP7_75t_R and each output is loaded by
3 fF in the block's constraints. The reset ports are timed by a maximum
delay alone, since each enters a two-flop synchronizer.

Power
-----

At TT, with the activity of the bench's sustained workload, the standard
cells of the ECO layout draw 52.36 mW while frames stream and 2.80 mW with
no frame in flight, 5.3% of full load (``make check-power-eco``). The
sign-off's power for the whole block, with 1.5 mW for each 2048x39 memory
and 0.5 mW for each 64x64 memory, is 328.6 mW, and its static IR drop
with the supplies fed at the block's M9 pins is 2.31% (16.2 mV) on each rail. The specification's
limit of 3% per rail is shared between the block and its parent, since
their drops add.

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
  same extraction. The LEF is an abstract: every routing layer used inside
  the block is marked as blocked over the block.
