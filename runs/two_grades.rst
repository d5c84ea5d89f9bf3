Two grades from one checkout
============================

Release 3.1 builds the 1.35 GHz grade (frozen layout, then the kit-update
ECO) and the 1.5 GHz grade from the same RTL and scripts, with the grade as a
make variable. The layouts of this record are frozen-31 (build/dcu), eco-31
(build/dcu_eco) and grade-31 (build/dcu_1500), all at 4 threads, from commit
00c0d52 for the ECO's options and d094380 for the rest; later commits before
the release changed no input of a stage.

Kit update on the frozen layout
-------------------------------

The frozen layout closed at 740.7 ps on the installed kit with +21.38 ps of
extracted setup at func SS and 17.8% SLVT (make check-margins). Extracted
with the updated rules and timed one mode and corner a session (make
eco-timing), the worst slack of each path class moved as follows; slacks in
ps, worst of the class, classes at 100 ps or more not listed:

.. list-table::
   :header-rows: 1

   * - run
     - class
     - installed rules
     - updated rules
     - change
     - endpoints under 20 ps after
   * - func SS
     - memory address and write (configuration broadcast)
     - +21.4
     - +0.7
     - -20.7
     - 140 under the 100 ps listing, 3 under the ECO's 10 ps
   * - func SS
     - bus across the band
     - +42.5
     - +40.5
     - -2.1
     - 0
   * - func SS
     - lane arithmetic
     - +51.0
     - +45.6
     - -5.4
     - 0
   * - func SS
     - control and telemetry
     - +59.2
     - +54.9
     - -4.3
     - 0
   * - func SS
     - hold
     - +20.0
     - +24.9
     - +4.9
     - 0
   * - func FF
     - hold
     - +8.1
     - +11.0
     - +2.9
     - 0
   * - func SS
     - clk_core late insertion, spread
     - 435.0, 30.7
     - 446.1, 31.2
     - +11.1, +0.5
     - 

The paths that moved most are the broadcast from the configuration
registers to the memories' address, write-data and table pins, which run up
to the full width of the band on M4 to M7 (func SS, setup):

.. code-block:: text

   -20.98  g_lane[3].u_lane.g_table[0].u_table.u_ram/wdata_in[59]  +91.06 -> +70.08  from u_config.access[60]
   -20.73  g_lane[4].u_lane.g_bank[3].u_bank.u_ram/addr_in[3]      +21.38 ->  +0.65  from u_config.access[254]
   -20.52  g_lane[3].u_lane.g_table[0].u_table.u_ram/waddr_in[2]   +90.51 -> +69.99  from u_config.access[67]
   -18.93  sb_error                                                +98.01 -> +79.08  from u_ingress.error_flag
   -18.14  g_lane[6].u_lane.g_bank[2].u_bank.u_ram/wd_in[31]       +25.86 ->  +7.72  from u_config.access[256]

Hold improved everywhere, since the added capacitance slows data more than
the clock's common path. The hold side of the crosstalk bound had no
negative endpoint at the updated rules, because the frozen layout's last
stage had padded the 29 that were negative at the installed rules.

The ECO
-------

Three endpoints of the broadcast were under the ECO's 10 ps setup margin.
The ECO (flow/eco.tcl) took three runs to get there:

* eco-31a: the layout tool's setup repair at its default price of area
  against period took back every step ("further steps gained less than they
  cost") and left +0.65 ps; the ECO's own timing afterwards read -0.18 ps,
  and a step taken back had left 123 nets without their detailed wires.
  Fix: the ECO prices period higher (tools/eco_hooks.tcl), and every signal
  net without wires is routed again.
* eco-31b: the repair then added 158 buffers and resized 102 cells, 29 of
  them to wider cells (INVx2 to INVx8, NOR2xp33 to NOR2x2 and the like), and
  legalization moved those 29: "ECO FAIL: 29 cells moved". A footprint match
  did not hold, since the kit's libraries give no footprints. Fix: the
  setup repair may only buffer and swap threshold voltages, which keep a
  cell's width, and every frozen cell is locked, and put back if a repair
  shifted it, while new cells are legalized.
* eco-31: five threshold-voltage swaps, nothing else.

.. code-block:: text

   before the repair: 3 setup and 0 hold endpoints under the margins, 0 slew, capacitance and fanout violators
   replaced 0 banned instances
   crosstalk bound on hold: 0 delay cells inserted for 0 endpoints
   cells added: 0   cells removed: 0   cells resized: 5   cells moved: 0   nets rerouted: 16
   router violations: 0

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, installed rules
     - frozen, updated rules
     - ECO, updated rules
   * - setup, func SS (flow)
     - +21.38
     - +0.65
     - +12.26
   * - hold, func FF (flow)
     - +8.08
     - +10.98
     - +10.53
   * - banned instances
     - 0
     - 0
     - 0
   * - SLVT
     - 17.8%
     - 17.8%
     - 17.8%

The ECO's sign-off record (signoff-31-eco-record) read +12.43 ps setup
and +10.91 ps hold, and its frozen check passed on all seven items (ports,
pins, pin order, outline, logic, clock tree, placement).

Crosstalk bound, hold side
--------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - before the last stage's pads
     - after
   * - 1.35 GHz frozen (installed rules)
     - -10.93 ps on 29 endpoints (28 s_axis_tdata inputs, one telemetry register)
     - +0.22 ps, none negative
   * - 1.35 GHz ECO (updated rules)
     - no negative endpoint at the start of the ECO
     - +0.96 ps, no negative endpoint
   * - 1.5 GHz (updated rules)
     - -14.31 ps on 48 s_axis_tdata inputs (release 3.0: -14.47 ps on 48)
     - -13.63 ps on 11

At the 1.5 GHz grade the first rule for the pad took too little setup
(grade-31a): an HB2 in front of an s_axis_tdata register cost 65 ps at SS,
and func setup came out at -3.81 ps. The rule now asks for the cell's SS
delay at a slow input slew plus the last stage's 20 ps (68 ps of setup for
an HB1, 83 for an HB2); 12 of the 48 endpoints have too little setup slack
for any cell and one more got a smaller cell than its deficit, so 11 stay
negative under the bound.

Power
-----

From this release the power check extracts each layout with its own kit's
rules. The 1.35 GHz frozen layout draws 0.766 mW idle and 53.33 mW at full
load (limit 55.2 mW). The 1.5 GHz grade draws 0.966 mW idle and 61.74 mW at
full load, over the plan's 61.4 mW; release 3.0's 60.61 mW on grade-12 was
read with the installed kit's rules, as was release 2.1's 52.60 mW on which
the limit rests. The layout tool's power recovery on the routed layout,
tried at setup margins of 20, 5 and 0 ps and with the tool's vectorless
power pricing (trial ptrial), took back every step and changed no cell:

.. code-block:: text

       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   12.836 |        0.0 |      0 | g_lane\[4\].u_lane.g_bank\[3\].u_bank.u_ram/addr_in[3]

The miss is listed in signoff/pending. Placement priced by the workload's
power was not tried.

Checks
------

A first run of the own checks, as a stream of make calls of both grades,
read the 1.5 GHz grade's files for the 1.35 GHz checks: CHECK_DIR was
exported by the first make call and taken from the environment by the next
(check-scan failed on the other grade's chain order). CHECK_DIR is now taken
from the command line only, and the 1.35 GHz checks were run again.

Release run
-----------

A clean checkout of 85756e4 with an empty build folder rebuilt the three
layouts byte for byte (make signoff, 12,307 s). Lines of its three sign-offs:

signoff-31 (signoff/dcu.toml):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  power        4 of 4 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  drc          3 of 3 items passed, 5219 s
   PASS  faults       11 of 11 items passed, 621 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

signoff-31-eco (signoff/dcu_eco.toml):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 242 s
   PASS  slack        36 of 36 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  power        4 of 4 items passed, 1649 s
   PASS  ir           2 of 2 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 4849 s
   PASS  faults       9 of 9 items passed, 572 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dcu_eco: 32 passed; not applicable: antenna, levels

signoff-31-1500 (signoff/dcu_1500.toml):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  slack        36 of 36 items passed, 473 s
   PASS  power        4 of 4 items passed, 1770 s
   PASS  ir           2 of 2 items passed, 2294 s
   PASS  drc          3 of 3 items passed, 5234 s
   ERROR faults       10 of 11 items passed, 501 s
           error clock_gates_open: the command fails without the fault: make[3]: *** [Makefile:500: check-power] Error 1; see build/signoff/dc
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL dcu_1500 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
