Stream ports and the new tape-out
=================================

Release 3.2 mends two faults at the stream ports and builds all three
layouts again from the changed RTL. The layouts of this record were built
at 4 threads on one machine, each grade in its own build folder.

The faults
----------

The output stage's stop flag was set at every edge with m_axis_tready low,
whether or not a beat waited. A sink that raises m_axis_tready only once it
sees m_axis_tvalid, as AXI4-Stream allows a receiver to do, then held the
block for ever: s_axis_tready stayed low, so no beat was accepted and
m_axis_tvalid never rose. The flag is now set only by a beat held on m_axis
(m_axis_tvalid high and m_axis_tready low). The queue holds beats only
while m_axis_tvalid is high, so the bound of 12 beats in flight against the
16-beat queue is unchanged.

The start marker that ends a short frame waited in the input register
through a drain and a new arming and left 58 cycles after its acceptance,
against the fixed latency of 8. The locked bench now holds that marker to
L like every other beat. On the RTL of release 3.1 it fails two runs:

.. code-block:: text

   test=malformed: BENCH FAIL: fixed-latency rule: beat not on m_axis 8 cycles after acceptance with m_axis_tready high (cycle 58375, 43256.134 ns)
   test=malformed: BENCH FAIL: 12 errors
   test=stalls seed 2: BENCH FAIL: 3 errors

The marker is now beat 0 of the next frame at once and passes the pipeline
like every beat. Its offsets are needed at the lanes four cycles after its
acceptance, before an arming could form new terms, so the new frame runs
on the arming of the frame that it ends, and each lane keeps the two
offsets of index 0 from its fill for the marker (plan, section "Frame
sequencing"). The reference model takes the same rule, and the vector
sets that it writes are unchanged by it, the locked ones included. The
new frame has no filter step of its own, which departs from the
requirement that the basis unit filters once per frame (design review,
row 75).

After the change the locked bench passes its twelve runs, with the marker
at 8 cycles (test=malformed: "4 short-frame markers after at most 8"), the
wake-up and reset-entry benches pass, and a new bench (tb/dcu_sink_tb.sv,
make sink) runs the vector sets with a sink that raises m_axis_tready only
while m_axis_tvalid is high. On the RTL with the old stop flag every one of
its runs fails:

.. code-block:: text

   BENCH FAIL: REG_READ header presented at edge 71 between frames, with no beat held on m_axis, not accepted in the cycle after (edge 74, 55.093 ns)
   BENCH FAIL: no handshake for 4096 edges: s_axis_tvalid 1 s_axis_tready 0, m_axis_tvalid 0, REG_READ header waiting since edge 71 (edge 4166, 3087.265 ns)

The lockstep with release 2.1's hand-off carries both changes into the
reference as patches (tests/lockstep). With both it passes all 22 runs;
with the stop patch alone the three stall runs and the short-frame run fail
at the first marker (m_axis_tdata differs), and with the marker patch alone
the three stall runs fail at the first edge with m_axis_tready low and
nothing to send (s_axis_tready differs).

Layout runs
-----------

Slacks in ps from the flow's extraction and timing (func SS setup, func FF
hold), full load in mW at TT at the grade's period (make check-power).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - setup
     - hold
     - SLVT
     - cells
     - full load
   * - grade-31r
     - release 3.1 (51661c7), rebuilt
     - +12.85
     - +5.29
     - 26.4%
     - 70,444
     - 61.74
   * - frozen-32a
     - 31c27b3, the two mends
     - +31.70
     - +4.04
     - 21.4%
     - 69,671
     - not run
   * - grade-32a
     - 31c27b3
     - +21.36
     - +10.48
     - 32.3%
     - 70,994
     - 64.26
   * - grade-32c
     - the restart select by row class alone (not committed)
     - +14.33
     - +4.50
     - 29.2%
     - 72,324
     - not run
   * - grade-32d
     - 60af0f8, the refill started from a register
     - +19.84
     - +6.88
     - 30.8%
     - 72,166
     - not run
   * - frozen-32
     - 60af0f8 and d623665 (the same layout)
     - +46.63
     - +8.05
     - 18.8%
     - 69,534
     - 53.83
   * - eco-32
     - the kit-update ECO on frozen-32
     - +33.04
     - +9.43
     - 18.8%
     - 69,534
     - 54.86
   * - grade-32
     - d623665, the Vt recovery
     - +24.24
     - +4.56
     - 25.0%
     - 72,176
     - 63.66

grade-31r is release 3.1's 1.5 GHz layout built again on this machine; it
equals grade-31 in every figure, so the runs below differ from it only by
their inputs.

In grade-32a the restart select read the lane's valid flag, whose fanout
is the widest of the lane, in front of the subtractors and in the filler's
controls. The repairs after the tree then sized the lanes up: 1,513 more
SLVT cells in the lanes than grade-31r, although the lanes' endpoints had
more slack than before (the subtract stage's worst +76.1 ps against
+36.9 ps). Power by branch (make power-branches) put the 2.5 mW more at
full load in the lanes' branches (+1.5 mW), the east branch (+0.35 mW) and
the logic outside any branch (+0.85 mW). The select now reads the row
class alone, and the refill starts one edge after the restart beat from a
register (frozen-32, grade-32d). That took the frozen layout from +31.7 to
+46.6 ps, but the 1.5 GHz layout still came out at 30.8% SLVT, since the
repairs size every cell together and spend slack on SLVT where paths have
plenty.

The route stage now swaps SLVT cells back to LVT twins, from the most setup
slack down, until 25% are SLVT, keeping 50 ps of setup slack through each
swapped cell (flow/vt_recovery.tcl):

.. code-block:: text

   grade-32:  vt recovery: 22259 of 72153 cells SLVT before (30.8%), 18038 after (25.0%), target 25.0%, 4221 swapped to LVT, 1 taken back under 50.0 ps
   frozen-32: vt recovery: 13082 of 69505 cells SLVT before (18.8%), 13082 after (18.8%), target 25.0%, 0 swapped to LVT, 0 taken back under 50.0 ps

The 1.5 GHz layout then closed at +24.24 ps with 25.0% SLVT, better than
before the swaps (+19.84 ps), since the last stage had less to repair. The
frozen layout did not change.

The kit update took the frozen layout's func SS setup from +46.6 to
+33.0 ps (the memory address and write class from +49.2 to +33.0 ps). No
endpoint fell under the ECO's margins (10 ps setup, 6 ps hold) or under the
hold side of the crosstalk bound, so the ECO changed no cell: 0 added,
0 resized, 0 moved, 0 removed, 0 nets routed again.

Open
----

* The 1.5 GHz grade's full load is 63.66 mW against the plan's 61.4 mW
  (release 3.1: 61.74 mW). The restart logic adds about 300 registers and a
  select in every lane, and the lanes' branches draw more. No attempt to
  take the power back was made at this release.
* The reset-entry bench does not enter a reset during RESUME; that case is
  not simulated.
* The 4-lane build is synthesized only, so the restart at 4 lanes is not
  simulated.

Sign-off
--------

The first full sign-offs of frozen-32 and grade-32 (signoff-32a,
signoff-32a-1500) passed every check but the record, whose figures the new
layouts had moved (setup slack, cell area and count, excepted endpoints):

.. code-block:: text

   fail setup_slack_ns: 0.046641, recorded as 0.021469 (within 0.0148)
   fail synth_cells: 54527, recorded as 53361 (within 1.07e+03)
   SIGNOFF FAIL dcu (not signed off): 29 passed; failed: record
   SIGNOFF FAIL dcu_1500 (not signed off): 29 passed; failed: faults, record

The 1.5 GHz run's faults item is the listed full-load miss, which makes the
fault clock_gates_open's own check fail on the clean layout. Record runs of
the three layouts then renewed runs/signoff.csv. The ECO's record run
stopped at the frozen check:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself

The ECO changed no cell, so its DEF is byte for byte the frozen layout's,
and the check, which compares the two, cannot judge it. It is listed in
signoff/pending with the floorplan check against the frozen layout
standing in, and CI's run on the ECO layout leaves it out. The goals that
count moved and removed cells rest on it and fail with it.

A sign-off of the ECO started at the default grade rebuilt the ECO on the
1.5 GHz layout before it was stopped; the ECO targets now refuse a grade
other than 1.35 GHz, and the ECO built again at 1.35 GHz gave the
committed views byte for byte.

The release sign-offs of frozen-32 and eco-32 followed on the renewed
record:

.. code-block:: text

   SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL dcu_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, levels

CI at 04b8e3b, run with signoff-32 beside it, passed 30 of 31 steps; the
system ended one routing-check process of the 1.5 GHz grade's ci-layout
for memory ("openroad exited with -9"). That step, run again beside one
sign-off, passed.
