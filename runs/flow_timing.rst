Layout figures by stage
=======================

These are excerpts of the reports that the flow writes under build/dcu/reports, for the RTL and
scripts at the time of writing. Times are at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner for hold, with 5 % derates, 10 % on the memories and the clock uncertainties
of the specification. Up to the clock tree the clocks are ideal. The memories have a typical view
only, so paths through them are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS
     - setup TNS
     - hold WNS
     - note
   * - placement
     - placement estimate
     - +19.6 ps
     - 0
     - not repaired
     - target -37 ps or better
   * - clock trees
     - placement estimate
     - +6.4 ps
     - 0
     - +20.0 ps
     - hold repaired with 20 ps in hand
   * - routing
     - global routes
     - +13.7 ps
     - 0
     - +19.6 ps
     - 0 router violations
   * - final
     - extracted
     - +15.7 ps
     - 0
     - +10.9 ps
     - OpenROAD extraction

Placement
---------

Placement holds 61,965 cells beside 7,363 taps and the 48 memories. SLVT cells are 21.1 % of
them. The design uses 61.8 % of the 550 x 435 um core, 137,352 um2 of memories and 10,645 um2
of cells. The 31 clk_core chains hold 570 or 571 flops each and chain 31 the 164 clk_tel flops.

The worst endpoints at placement are all inside the lanes, and all are logic rather than wire:
the subtraction (``s1_u``, ``s1_y``), whose 17-bit carry ripples through full adders, and the
products of the polynomial (``f3_p1`` to ``f3_p3``, a 12 x 9 multiply in one stage), on loads
of 1 to 3 fF::

    Startpoint: g_lane[1].u_lane.g_slot[0].head_offset[0]$_DFFE_PP_
    Endpoint: g_lane[1].u_lane.g_slot[0].s1_u[16]$_DFFE_PP_
         1    1.6   61.9   30.4  120.2 ^ g_lane[1].u_lane._7012_/CON (FAx1_ASAP7_75t_SL)
         1    1.6   72.8   37.6  393.6 ^ g_lane[1].u_lane._7028_/CON (FAx1_ASAP7_75t_SL)
         1    0.6   15.2   42.3  660.2 ^ g_lane[1].u_lane._7045_/Y (XOR2x2_ASAP7_75t_SL)
                                 660.2   data arrival time
                                 679.9   data required time
                                  19.6   slack (MET)

The coefficient read (memory clock to output, up to 166 um of channel, the five-way select)
comes next. Its first repair buffered the read data wires inside the channels, which have no
rows, and the legalizer moved those buffers up to 105 um, which cost one path 54 ps. The
placement stage therefore repairs timing again on the legal placement, where the same path
meets.

Clock trees
-----------

clk_core has a latency of 352 to 374 ps and 22.1 ps of skew over its 17,734 sinks, registers and
memory clock pins together, with the largest slew at a register 38.6 ps. clk_tel has 158 to
164 ps and 6.0 ps. A buffer next to each clock pin at the bottom of the notch drives the wire up
to the band, which had left 229 ps of slew at the root without it.

Within each chain the flops that share a clock net are stitched together. Before that, chain
links crossed between branches of the tree and took 8,993 of the 10,098 hold buffers; now the
layout has 2,797 hold buffers in all.

Sign-off timing
---------------

``signoff run --only slack,electrical`` and ``--only clocks`` on the routed layout, with a
configuration that adds port entries for the sideband, the drivers and loads and shift mode,
passed all 36 slack items, all 13 electrical items and all 16 clock items, in both modes and at
all three corners.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +20.4 ps
   * - hold slack, worst of modes and corners
     - +6.5 ps
   * - clk_core latency
     - 343 ps
   * - clock skew
     - 30.2 ps (aim 35, limit 60)
   * - clock slew at registers
     - 30.0 ps
   * - port skew
     - 16.3 ps

An earlier layout had failed shift-mode hold from scan_in[31] by 26 ps, since functional mode had
cut the scan inputs for hold too, and 14 pins of the scan_en tree by 8 ps of slew, since repair
left the nets of ports under case analysis alone. Both were mended in the flow. With both mended,
hold slack came to +1.4 ps, so the hold margin of repair went from 10 to 20 ps.

Not run yet: power, IR drop, DRC and LVS on the GDS, and equivalence.
