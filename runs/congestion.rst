cong-1 to cong-11: global-route overflow of the band
====================================================

Run final-2 left 248 tracks over the global router's adjusted capacity on
243 gcell edges before detailed routing (266 after the first global route).
Every such edge still had free tracks, and detailed routing closed with no
violation, but the ECO's incremental routing needs that room. All runs below
start from the synthesized netlist of the frozen RTL and go through detailed
routing with the flow's scripts at four threads. Overflow is given after the
first global route and after the repair on global routes, which is what
detailed routing starts from.

Where and why
-------------

The congestion report of final-2 put every overflowing edge but two in the
horizontal layers (M4 129, M6 82, M2 54), inside 175 to 225 um in y, and
two thirds of them between 325 and 375 um in x. That is the 20 um strip in
the middle of the band, east of the notch, beside lanes 2 and 5. Placement
had put the output stage (4,110 cells with its 2,371-flop queue) at 340 to
434 um, in the strip and under the lanes' fences, instead of at the band's
east end next to its pins. Its local wiring, the gathering pipe and the
configuration unit's buses to the east lanes then shared the strip's
horizontal tracks. Naming the nets on the hot edges by unit::

    299 top u_config    266 top    259 g_lane[5] top    140 top u_egress    135 g_lane[2] top

Once the output stage had moved, the hot spot was the configuration unit's
read-back multiplexers (``u_config.resp_data``), which gather the tables
and banks of all eight lanes. The last few edges lay beside the column
tables, whose blockage and the M4 and M6 power straps leave 6 or 7 tracks
in a gcell.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first route
     - overflow, before detailed routing
     - setup WNS at global route (ps)
   * - final-2
     - 20 um strip, all layers 0.25 reserve
     - 266 on 256 edges
     - 248 on 243 edges
     - +4.8
   * - cong-1
     - strip 28 um
     - 176
     - 161
     - +14.0
   * - cong-2
     - strip 36 um
     - 178
     - 170
     - +15.4
   * - cong-3
     - strip 28 um, routability-driven placement
     - 200
     - 176
     - -21.0
   * - cong-4
     - strip 28 um, input and output stages fenced at the strip's ends
     - 85
     - 65
     - +6.7
   * - cong-5
     - cong-4, lane fences 30 um short of the notch
     - 68
     - 64
     - +4.4
   * - cong-6
     - cong-4, one free site beside each configuration cell
     - 84
     - 70
     - +10.2
   * - cong-7
     - cong-4, reserve 0.15 on M4 to M7
     - 27
     - 25
     - +8.1
   * - cong-8
     - cong-7, two free sites beside each configuration cell
     - 8
     - 8
     - +11.3
   * - cong-9
     - cong-8, lane fences 30 um short of the notch
     - 23
     - 22
     - +35.7
   * - cong-10
     - cong-9, rows 4 um short of each column table's sides
     - 15
     - 8
     - +8.0
   * - cong-11
     - cong-10, reserve 0.10 on M4 to M7
     - 0
     - 0
     - +6.2

A placement density of 0.55 in place of 0.60 (with cong-8 and cong-9) and
more rounds of the global router (with cong-8) changed nothing beyond the
noise of a few edges. From cong-8 on, the count moved between 8 and 28
edges from run to run, one track each, at the column tables' sides and over
the configuration unit.

Fix
---

The flow keeps every change of cong-11, except that cong-3's routability
mode is left out: the input and output stages are fenced into the west and
east 110 um of a 28 um strip next to their pins, the lane fences stop 30 um
short of the notch, configuration cells keep two free sites on each side,
rows end 4 um short of each column table, and the global router keeps a
reserve of 0.25 on M2 and M3, where pin access needs it, and 0.10 on M4 to
M7. Detailed routing of cong-11 ended with no violation.

The frozen layout (final-3) was built with those settings and two more
changes: the clock entry buffers are now kept by handle (the layout tool
appends a number to a buffer's name, so they had not been held), and two
repair calls that changed nothing were dropped. Its first global route and
the route that detailed routing starts from each leave 1 track over the
adjusted capacity on 1 gcell edge, at the pin side of lane 6's column table
(198.4, 171.0 um), where GRT-9011 finds the tightest area at 122% of what
detailed routing can fill. Rows 6 um short of each table (in place of 4)
left the notch with no row area for its cells, so we stopped there. Detailed
routing closed with no violation.

With the reserve lowered, the router reports the band's hot spots as it
fills them: GRT-9011 still gives 108 to 121% of what detailed routing can
fill in a 2 um area at a column table, on 0.3 to 0.4% of the die. A lower
reserve on M4 to M7 alone, without the placement changes, was not tried.
The setup slack at global route in the table is the flow's own estimate
before detailed routing, and it moved by up to 30 ps between runs whose
overflow differed little.
