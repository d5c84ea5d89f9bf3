signoff-3 and signoff-eco-1: the frozen layout and the ECO layout
=================================================================

Both sign-off runs were made with ``--record`` on the layouts that the
scripts of commit 253ae06 build from the frozen RTL: signoff-3 on the frozen
layout of run final-3 (signoff/dcu.toml) and signoff-eco-1 on the ECO
layout of run eco-1 (signoff/dcu_eco.toml, with the updated extraction
rules at every corner). Both ended in SIGNOFF PASS::

    SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record

The ECO run's frozen check compared the ECO layout with the frozen DEF and
kept ports, pins, pin order, outline, logic and clock tree::

    PASS  frozen       6 of 6 items passed, 208 s
    PASS  goals        5 of 5 items passed, 0 s      (die area, frame, latency, no cell moved or removed)

Both configurations were then run with ``--release`` (runs
signoff-3-release and signoff-eco-1-release), which plants the scan-shift
and idle-power faults as well and compares every figure with the record::

    PASS  faults       6 of 6 items passed, 388 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels
    PASS  faults       6 of 6 items passed, 380 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu_eco: 32 passed; not applicable: antenna, levels

In the recorded runs the faults check ran the four faults that are not kept for a release in
each run (floorplan, skew, banned master, kit copy), and each turned its own
check from pass to fail. The scan and idle-power faults run only with
``--release``. The drc check ran the deck on 482 of the die's 2,408
windows, and set aside 250,658 (frozen) and 250,731 (ECO) markers in 14
rules that stock blocks break too. The memories have typical timing views
only, so the figures that touch them are estimates.

Before and after
----------------

signoff-2 is the layout that the floorplan and flow of commit 5e3e67d gave,
with the global-route overflow of run final-2.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3 (frozen)
     - signoff-eco-1 (ECO)
   * - verdict
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - setup slack, worst of both modes and three corners
     - +34.8 ps
     - +40.3 ps
     - +31.0 ps
   * - hold slack
     - +7.2 ps
     - +5.7 ps
     - +15.2 ps
   * - clk_core skew in sign-off, registers
     - 36.7 ps
     - 35.3 ps
     - 38.3 ps
   * - clk_core skew, registers and memory clock pins (check-skew)
     - 40.8 ps
     - 33.3 ps
     - 36.3 ps
   * - clock latency (sign-off figure)
     - 377 ps
     - 386 ps
     - 396 ps
   * - static IR drop
     - 2.31% (16.2 mV)
     - 2.31% (16.2 mV)
     - 2.31% (16.2 mV)
   * - power, workload
     - 329.6 mW
     - 327.5 mW
     - 328.6 mW
   * - placed cells, cell area
     - 66,747, 11,161 um2
     - 66,422, 10,911 um2
     - 66,536, 10,918 um2
   * - SLVT share (check-cells)
     - 24.5%
     - 17.1%
     - 17.1%
   * - global-route overflow before detailed routing
     - 248 tracks on 243 edges
     - 1 track on 1 edge
     - no congestion marker from its incremental route
   * - die area
     - 232,899 um2
     - 232,899 um2
     - 232,899 um2
   * - ECO changes (frozen check)
     - 
     - 
     - 114 cells added, 1 resized, 0 moved, 0 removed, 223 nets rerouted

Our own checks passed on both layouts: floorplan (11 of 11 frozen, 14 of
14 on the ECO layout with the frozen outline, memories and pins), skew,
cell mix and banned masters (none), scan shift through all 32 chains, idle
power (5.3% on both), four-state on the RTL, and equivalence of each
layout's routed netlist to the RTL.
