Arming at a start marker
========================

Release 3.3 arms the frame that a start marker opens inside a frame, which
release 3.2 ran on the arming of the frame that the marker ends, and builds
all three layouts again. The layouts of this record were built at 4
threads on one machine, each grade in its own build folder.

The fault
---------

Release 3.2's marker left 8 cycles after its acceptance, but its frame
took no filter step, no terms, no register snapshot and no shutter flag of
its own, against the requirement that the basis unit filters the
temperatures once per frame. A new vector set, test=restart, changes the
temperatures 2,800 cycles ahead of a marker with FILTER at 0, writes
registers and sends a shutter word inside short frames, chains two markers,
and steps a filter of 1/8 over two frames opened by markers. Its expected
output comes from the reference model, which now arms every frame. On
release 3.2's RTL it fails:

.. code-block:: text

   BENCH FAIL: frame beats 0 to 10239: pixel checksum 4f4787c7c63b28fb, expected e1f37a484d2cb26d (cycle 69182, 51264.862 ns)
   BENCH FAIL: output beat 41065, expected entry 522: expected tuser 11 tlast 1 data 0000000000000000009c019000000a02, seen tuser 11 tlast 1 data 00000000000000000000000000000a02 (cycle 69618, 51587.938 ns)

The second line is the TERMS_A read after frame B: T1 400 and T2 156
expected, 0 seen. The locked vector sets are unchanged by the new rule.

The mend
--------

The marker's offsets are needed at the lanes four edges after its
acceptance, sooner than a pass of the basis unit takes. Inside a frame the
basis unit therefore runs a pass whenever an input has moved and publishes
its terms and stepped filter states at one edge; the marker commits the
pass published by its acceptance edge, with the snapshot and the shutter
flag, at the next edge. Each lane keeps the coefficient word and residual
of index 0 from its fill and evaluates the marker's offsets in its own
product and sum stages (plan, section "Frame sequencing"). A shutter frame
that a marker cuts short passes its shutter state on (design review, row
82). The lockstep's marker patch carries the change into release 2.1's
hand-off, and its 23 runs pass.

Four forms of the lane's evaluation were built in turn. The first three
kept a copy of the two offsets and selected it in front of the
subtractors, as release 3.2 did:

.. list-table::
   :header-rows: 1

   * - run
     - evaluation of index 0
     - cells before Vt recovery
     - SLVT before
     - setup
     - full load
   * - grade-33a
     - a select on both operands of each multiplier, with a lane copy of every published pass's terms
     - 76,278
     - 28.1%
     - -128.6 at global route
     - stopped
   * - grade-33b
     - a select on the coefficient operand only; the terms copied at the marker's notice
     - 75,636
     - 33.1%
     - +6.10
     - 64.995
   * - grade-33c
     - the kept word loaded into the product stage's input register at the notice
     - 73,725
     - 30.8%
     - +22.63
     - 64.594
   * - grade-33f
     - as 33c, and the sum loaded straight into the head register, with no copy and no select at the subtractors
     - 72,297
     - 28.3%
     - +2.30
     - 62.507

Slacks are the flow's func SS setup in ps after extraction, the full load
is make check-power at TT in mW. In grade-33a and grade-33b the select sat
in the multiply stage, the worst internal path of the lanes, and the
repairs spent SLVT and drive on it; grade-33c moved the select into the
coefficient register's input, which has room. The select in front of the
subtractors, with the copy of the offsets, cost some 1.7 mW at full load
(grade-33f against grade-33d below). A separate evaluator of three
multipliers a slot, which would have left the lanes' path untouched, gave
65,008 cells at synthesis against 56,410 and was not laid out.

Full load at 1.5 GHz
--------------------

Release 3.1 drew 61.74 mW, release 3.2 63.66 mW. Power per instance at TT
(the workload's activity, report_power by instance) put grade-33c's
2.52 mW over release 3.1 on the leaf clock buffers (+0.59 mW), the repair
buffers (+0.51 mW), the lanes' logic (+0.36 mW), cells the repair remapped
(+0.27 mW), the kept words of index 0 (+0.15 mW, their data inputs toggle
at every cycle although the registers load once a frame) and the copy of
the offsets (+0.11 mW). Three changes were tried, each on its own run:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - skew SS
     - full load
   * - grade-33d
     - 33c, and SDFHx4 registers swapped to SDFHx3 where 50 ps of setup slack is left (390 swaps)
     - +12.76
     - 31.9
     - 64.253
   * - grade-33e
     - 33d, and double spacing from M3 on every clock net
     - +15.80
     - 25.2
     - 64.005
   * - grade-33f
     - 33d's flow with the sum loaded straight into the head register
     - +2.30
     - 41.0
     - 62.507
   * - grade-33g
     - 33f, the basis unit clocked only for its passes, and 33e's clock spacing
     - -251.67
     - 29.0
     - not run

The repair after the tree had sized some 1,000 registers to SDFHx4, whose
clock pin draws some 60% more internal power than SDFHx3's; the drive
recovery stays in the route stage (flow/drive_recovery.tcl). The clock
spacing saved 0.25 mW and 7 ps of skew in grade-33e, but in grade-33g the
route stage's timing on global routes put the always-on branch 120 ps late
(source latency 553.6 ps at u_ingress.start_waiting against some 430 ps
elsewhere), its hold repair put seven delay cells on s_axis_tuser to the
ready register, and extraction then read that branch early:

.. code-block:: text

   s_axis_tuser[1] -> u_ingress.tready$_DFF_P_/D  -251.7 ps (func SS), through hold27625 ... hold27677

The spacing was taken out again. The basis unit's clock request stays in
the RTL; its branch drew 0.16 mW in grade-33c with the clock running for
the whole frame.

Hold on the port paths
----------------------

grade-33g and grade-33h (the final RTL, without the clock spacing) both
missed setup on the paths from s_axis_tuser and s_axis_tvalid to the ready
and start registers, which sit on the always-on branch:

.. code-block:: text

   grade-33h: s_axis_tuser[1] -> u_ingress.tready$_DFF_P_/D  -112.6 ps (func SS), through hold21947, hold40455, hold40927, hold40952
   route stage, timing on global routes: 523.00 source latency u_ingress.start_waiting$_SDFF_PP0_/CLK
   extraction: the same register's clock at 382.8 ps, against a port reference of 428.4 ps

The timing before extraction read the always-on branch's clock some 140 ps
late, so the tree and route stages padded the port paths for hold misses
that the routed layout did not have. Those stages now hold the nets of the
paths from the inputs out of their repairs (482 nets on the 1.5 GHz
layout), and the last stage pads their endpoints from extraction:

.. list-table::
   :header-rows: 1

   * - run
     - last stage for the port endpoints
     - frozen setup / hold
     - 1.5 GHz setup / hold
   * - 33j
     - one HB1 where setup takes it, as for every endpoint
     - +29.02 / +3.49
     - +16.54 / -1.28
   * - 33k
     - the layout tool's hold repair on the port nets alone
     - -10.95 / +12.03
     - -16.59 / +7.50
   * - 33l
     - a delay cell sized to the deficit where setup takes it
     - +29.02 / +6.32
     - +16.54 / -0.80
   * - 33n
     - 33l, and where no cell fits, the single-load cells of three levels before the endpoint in RVT
     - +29.02 / +6.32
     - +17.14 / +1.52

In 33k the tool put delay cells on s_axis_tvalid's shared net, which took
setup from the other endpoints on it (u_ingress.count_last at -10.95 ps).
In 33l only u_ingress.start_waiting was left, at -0.80 ps with 29.96 ps of
setup against the smallest cell's 40 ps; a NOR5 from SLVT to LVT gave
0.42 ps (33m), and that cell and the NAND2 before it in RVT gave +1.52 ps.

The final layouts
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold (flow)
     - skew SS / TT / FF
     - SLVT
     - full load
   * - frozen-33
     - +29.02 / +6.32
     - 31.0 / 24.5 / 21.7
     - 19.4% of 70,638
     - 53.82
   * - eco-33
     - +18.72 / +8.10 at the updated rules
     - 32.5 / 25.2 / 22.7
     - 19.4% of 70,638
     - 54.86
   * - grade-33
     - +17.14 / +1.52
     - 36.3 / 28.9 / 25.0
     - 22.8% of 71,511
     - 61.65

Skew is the late arrival spread in the flow's timing; make check-skew,
which takes the worse of the late and early spreads, reads 31.3, 35.4 and
38.3 ps at SS. Full load is make check-power in mW at TT. The crosstalk
bound's hold side is +1.99, +3.69 and +2.31 ps on the three layouts. The
kit-update ECO
found no endpoint under its margins of 10 ps setup and 6 ps hold and none
under the crosstalk bound, and changed no cell, so eco-33's DEF equals
frozen-33's byte for byte and the sign-off's frozen check stops on it
again (signoff/pending, dcu_eco:frozen). The ECO script and its hooks stay
as they are; no ECO script or patch became unused.

Sign-off
--------

make signoff with --release on a clean checkout of 1d4615b rebuilt the
three layouts byte for byte (final.def compared by sha256) and passed 39 of
40 own-check steps; make check-power of the 1.5 GHz grade fails on the
listed full-load miss. Its 1.5 GHz sign-off failed on the committed
hand-off views, which make views-commit had not renewed:

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed
         fail views/1350/dcu_fast.lib: 1 entries differ from build/dcu_eco/views/dcu_fast.lib: (its groups)

Stopping that sign-off ended make signoff's two sign-off streams, since it
shared their process group. The views were committed (340b122), the same
checkout was updated to it, and the sign-offs ran there:

.. code-block:: text

   signoff-33:      SIGNOFF PASS dcu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff-33-eco:  SIGNOFF FAIL dcu_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: lock, antenna, levels
   signoff-33-1500: SIGNOFF FAIL dcu_1500 (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

Sign-off setup and hold are +29.2 / +5.9, +18.9 / +8.0 and +16.3 / +1.8 ps,
IR drop 2.31, 2.32 and 2.56%. make agreement passes on frozen-33 (1.48 ps)
and eco-33 (0.35 ps) and misses on grade-33 (13.30 ps at func FF on port
paths, 6.78 ps at one memory enable).

