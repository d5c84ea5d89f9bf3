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

cong-12 to cong-20: the reserve, layer by layer
===============================================

The fix above cut the overflow partly by lowering the reserve, so we
measured the two apart and then looked for the layer and the place that
still need the lower reserve. The build folders named below are copies
under the build cache, and runs marked "global route" stop after the route
stage's global route, repair and incremental route, on the clock-tree
database of the run named.

Placement against reserve
-------------------------

final-2 (the flow of commit 19020ff) and final-3 were rebuilt to the clock
trees, and the route stage's global route and repair were run on each with
either reserve, everything else as in the flow of final-3. The flow is
deterministic: both rebuilds gave the recorded figures again.

.. list-table::
   :header-rows: 1

   * - placement
     - reserve on M4 to M7
     - overflow, first route
     - overflow, before detailed routing
     - setup WNS at global route (ps)
   * - final-2
     - 0.25
     - 266 on 256 edges
     - 248 on 243 edges
     - +4.8
   * - final-2
     - 0.10
     - 0
     - 1 on 1 edge
     - +5.2
   * - final-3
     - 0.25
     - 42 on 40 edges
     - 36 on 35 edges
     - +18.3
   * - final-3
     - 0.10
     - 1 on 1 edge
     - 1 on 1 edge
     - +24.1

The lower reserve alone takes final-2 from 248 tracks to 1, and the
placement and floorplan changes alone take it from 248 to 36. At the old
reserve the placement changes account for 212 of the 247 tracks and the
reserve for the last 35. At the lower reserve the placement changes gain
nothing on overflow, but they do gain 19 ps of setup slack at global route.
The overflow was therefore cleared at its causes only in part: the output
queue's move and the fences removed most of it at an unchanged reserve, and
the column tables and the configuration unit were not relieved.

The short layer
---------------

At 0.25 on every layer the final-3 placement leaves its overflow on the
horizontal layers only (edges over, first route: M4 24, M6 14, M2 4) and
none on M5 or M7. Holding the placement of final-3 and changing one layer at
a time gave:

.. list-table::
   :header-rows: 1

   * - M4
     - M5, M7
     - M6
     - overflow, first route
     - overflow, before detailed routing
     - setup WNS at global route (ps)
   * - 0.10
     - 0.25
     - 0.10
     - 1 on 1 edge
     - 0
     - +9.2
   * - 0.25
     - 0.25
     - 0.10
     - 1 on 1 edge
     - 0
     - +37.2
   * - 0.25
     - 0.25
     - 0.15
     - 15 on 15 edges
     - 13 on 13 edges
     - +23.0
   * - 0.25
     - 0.25
     - 0.20
     - 22 on 22 edges
     - 15 on 15 edges
     - +15.7
   * - 0.10
     - 0.25
     - 0.25
     - 33 on 33 edges
     - 18 on 18 edges
     - +22.8

M6 is the layer that needs the lower reserve. The router takes the reserve
in whole tracks a gcell edge, and an M6 edge holds about nine: 0.10 removes
12% of M6 (one track), 0.15 and 0.20 about 23% (two) and 0.25 33% (three).
So M6 now keeps one track an edge, and the next step, two tracks, leaves 13
to 15 edges over, about ten of them in the strip at the east end of the
configuration unit (x 316 to 333 um) and the rest at the tables of lanes 5
and 6. With no reserve at all the router still finds the tightest area at
121% at lane 6's table, but no edge over.

In every run with more than a few edges over, half to nine tenths of them
lie in gcells that hold one of the core grid's M5 straps (x = 3.66 + 5.4 k
um), where about an eighth would by chance. The straps' via stacks down to
the M2 rails take M4 tracks, and the router seems to count a blocked track
over the whole gcell edge. This was not checked in the router's own
capacity map, and the grid was left as it is.

Track use after detailed routing
--------------------------------

``make track-use`` counts, from the routed DEF, the occupied share of the
free track length by layer, where free means not taken by a blockage,
macro pin or power shape within a minimum spacing. The count was seen to
fail on a missing, an empty and an unrouted DEF. For final-4, the release
layout (build/dcu/reports/track_use.txt):

.. list-table::
   :header-rows: 1

   * - region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - band
     - 14%
     - 11%
     - 27%
     - 8%
     - 29%
     - 5%
   * - read-back multiplexers (box of 90% of u_config)
     - 40%
     - 27%
     - 58%
     - 19%
     - 60%
     - 9%
   * - 4 um beside the tables' pin sides
     - 8%
     - 8%
     - 36%
     - 13%
     - 34%
     - 5%
   * - over the column tables
     - (blocked)
     - (blocked)
     - (blocked)
     - 2%
     - 68%
     - 2%
   * - over lane 6's table, 2.2 um at its pin edge
     - (blocked)
     - (blocked)
     - 1%
     - 11%
     - 88%
     - 3%
   * - worst 2.16 um tile at any table's pin edge
     - (blocked)
     - (blocked)
     - (blocked)
     - 100%
     - 96%
     - 16%

The detailed router has room in the band and beside the tables on every
layer. The short spot is M6 over the tables, where the table's blockage
leaves no other horizontal layer: 68% of its free tracks are used over the
tables on average, 88% at lane 6's pin edge and 96% in the worst tile. The
final-3 layout of release 1.0 gave the same picture within a few percent.

Causes
------

The column tables are 28 um high and the lane fences 27.3 um, so each table
cuts its lane's fence in two. Of the 2,795 um of M6 over lane 6's table,
2,492 um belong to nets of lane 6 with pins on both sides of the table
(mostly its slot pipeline), and 301 um to the table's own nets from cells
east of it. At x = 327 um the strip carries 60 to 90% of M2, M4 and M6
between y = 190 and 223 um, and the rows of lanes 2 and 5 above and below
it 10 to 30%. The strip there holds the configuration unit's east end
(1,271 of its gates and 118 response flops) and 533 repair buffers, and the
wires that cross x = 327 um there are the unit's own nets (328), its
broadcasts to all lanes (316) and the lanes' read-back data (about 250).

Three changes aimed at these causes were tried, and none was kept:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at 0.25 on every layer, before detailed routing
     - overflow with M6 at 0.10, before detailed routing
     - setup WNS at global route (ps)
   * - cong-centre
     - configuration unit in an inclusive region over the centre column,
       full band height
     - 87 on 85 edges (global route)
     - 2 on 2 edges (global route)
     - +31.7
   * - cong-12
     - partial blockage of 30% over the strip from 235 to 349 um, removed
       after global placement
     - 130 on 125 edges
     - 6 on 6 edges (global route)
     - +6.1
   * - cong-13
     - each lane fence bridged 4 um round its table's band end
     - 84 on 76 edges
     - 11 on 11 edges (global route)
     - +3.9

In cong-centre the configuration unit stayed 24 um high inside its region
and pushed the drift estimator and basis unit out. In cong-12 it spread
along the strip to 224 to 355 um instead of up and down, and the hot spot
moved to lane 5's table. The placer leaves the unit flat at 40 to 45%
density, below its target, so nothing spreads it vertically, and the pulls
of the pipes and the lanes keep it in the strip. A partial blockage also
needs removing before the legalizer's check, which fails the taps under it.

Reserve
-------

cong-16 keeps final-3's placement and restores 0.25 on every layer but M6,
which keeps 0.10. Its first global route leaves 1 track over on 1 edge
(x = 327.2 um, y = 214.3 um, in the strip at the configuration unit's east
end, on an M5 strap column), none is left before detailed routing, and
detailed routing ends with no violation. The router's tightest area is
still at lane 6's table, at 122%. The flow's setup estimate at global
route is +37.2 ps (final-3: +24.1), and after extraction the slow corner
gives +53.6 ps setup and the fast corner +9.4 ps hold (final-3: +36.6 and
+12.6).

Single runs can mislead here, so the first global placement was drawn
again with other seeds, for cong-16's reserve and for final-3's:

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - reserve
     - overflow, first route
     - overflow, before detailed routing
     - setup WNS at global route (ps)
     - setup WNS, extracted (ps)
   * - final-3
     - default
     - 0.10 on M4 to M7
     - 1 on 1 edge
     - 1 on 1 edge
     - +24.1
     - +36.6
   * - cong-16
     - default
     - 0.10 on M6
     - 1 on 1 edge
     - 0
     - +37.2
     - +53.6
   * - cong-18
     - 2
     - 0.10 on M4 to M7
     - 3 on 3 edges
     - 2 on 2 edges
     - +28.1
     - +35.7
   * - cong-17
     - 2
     - 0.10 on M6
     - 3 on 3 edges
     - 2 on 2 edges
     - +8.5
     - +0.4
   * - cong-20
     - 3
     - 0.10 on M4 to M7
     - 1 on 1 edge
     - 0
     - +6.4
     - +5.9
   * - cong-19
     - 3
     - 0.10 on M6
     - 1 on 1 edge
     - 0
     - +11.7
     - +23.4

These runs routed with no violation, and extracted hold stayed between +4.1
and +12.6 ps. Over the three draws the two reserves give the same overflow
before detailed routing within 1 track, and extracted setup slacks of +0.4
to +53.6 ps (mean +25.8) against +5.9 to +36.6 ps (mean +26.1). The draw
moves setup by tens of picoseconds and the reserve does not move it in
either direction that these runs can show. The worst path of cong-17 (lane
1's slot pipeline, from the distribution pipe) carries three hold buffers
of 158 ps together, put in by the hold repair on global routes.

cong-16's reserve was taken into the flow first, and then tried again on
the release flow, which also repairs hold in shift mode and, in rel-2 and
later, keeps 20 ps of setup in the repair on global routes. Each rel run
goes from synthesis through extraction, on the placement of final-3:

.. list-table::
   :header-rows: 1

   * - run
     - reserve
     - setup margin on global routes
     - overflow, first route
     - overflow, before detailed routing
     - setup SS / hold FF, extracted (ps)
   * - rel-1
     - 0.10 on M6, 0.25 elsewhere
     - 0
     - 1 on 1 edge
     - 1 on 1 edge
     - +40.8 / +5.6
   * - rel-2
     - 0.10 on M6, 0.25 elsewhere
     - 20 ps
     - 1 on 1 edge
     - 1 on 1 edge
     - +50.3 / +8.8
   * - rel-3
     - 0.10 on M4 to M7, 0.25 on M2 and M3
     - 0
     - 0
     - 0
     - +54.6 / +7.3
   * - rel-4
     - 0.10 on M4 and M6, 0.25 elsewhere
     - 20 ps
     - 1 on 1 edge
     - 1 on 1 edge
     - +53.9 / +6.6
   * - rel-5
     - 0.10 on M4 to M7, 0.25 on M2 and M3
     - 20 ps
     - 0
     - 0
     - +51.7 / +7.4

On the release flow only release 1.0's reserve reaches no overflow, so the
flow keeps it: a quarter on M2 and M3 and a tenth on M4 to M7. The reserve
is not restored, and the README says so. rel-5 is the release flow, and
its layout is final-4. The setup margin on global routes stays, because the
draw of the placement moved extracted setup by tens of picoseconds with the
repair aimed at 0 ps, and the frozen layout must keep 20 ps for the ECO.

Not checked: the router's own capacity at the M5 strap columns, and seeds
of the placement on the release flow.
