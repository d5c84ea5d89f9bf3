extraction: the flow's timing against the sign-off's
=====================================================

Until release 1.0 the flow extracted the routed layout with the layout
tool's own extractor, and without the cut layers' resistance, which the
technology LEF does not give. That SPEF fed the skew check, the Liberty
views, the SPEF of the views and the ECO's repair. The sign-off extracts
afresh with OpenRCX and takes the vias' resistance from the kit's layer RC
file. Even with the vias' resistance set, the layout tool's extractor read
the release 1.0 frozen layout differently from OpenRCX (kit trial, one
session per mode and corner, slacks in ps):

.. list-table::
   :header-rows: 1

   * - func mode
     - setup, layout tool's extractor
     - setup, OpenRCX
     - hold, layout tool's extractor
     - hold, OpenRCX
   * - SS
     - +34.2
     - +40.0
     - +38.1
     - +26.0
   * - TT
     - +145.7
     - +148.0
     - +25.2
     - +13.8
   * - FF
     - +201.6
     - +204.0
     - +13.1
     - +5.9

The layout tool's extraction read hold 7 to 12 ps better than sign-off
does, and the skew of one layout was quoted as 33.3 ps (the skew check on
that SPEF), 35.3 ps (sign-off) and 35.4 ps (OpenRCX in our own session).

Fix
---

make now extracts every routed layout with OpenRCX and the vias'
resistance, as the sign-off does (build/dcu/final.spef, and for the ECO
build/eco/before.spef and build/eco/final.spef with the updated rules), and
times each mode and corner in a session of its own (build/dcu/timing). The
skew check, the views and the ECO read that extraction. ``make agreement``
sets the flow's worst setup and hold beside the sign-off's, mode by mode and
corner by corner, and fails on a gap over 2 ps.

Results
-------

``make agreement`` after the recorded sign-offs of the release layouts
(signoff-4-record and signoff-eco-2-record; the release runs gave the same
figures). Slacks in ps; the sign-off's setup and hold are the worse of the
register and port items::

    final-4 (frozen)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +51.67    +51.69     +31.78    +31.94        0.16
    func   TT        +165.28   +166.03     +17.64    +18.38        0.75
    func   FF        +217.58   +217.85      +7.44     +7.65        0.27
    shift  SS        +502.03   +502.07     +31.78    +31.94        0.16
    shift  TT        +584.80   +584.79     +17.64    +18.38        0.74
    shift  FF        +629.82   +629.83      +7.44     +7.65        0.21
    AGREEMENT PASS: largest gap 0.75 ps, limit 2.0 ps

    eco-2 (updated rules)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +42.86    +48.30     +34.84    +35.09        5.44
    func   TT        +163.80   +161.94     +21.29    +19.43        1.86
    func   FF        +203.29   +203.25      +9.00     +8.64        0.36
    shift  SS        +497.84   +497.88     +34.84    +35.09        0.25
    shift  TT        +582.14   +582.13     +21.29    +19.43        1.86
    shift  FF        +628.21   +628.22      +9.00     +8.64        0.36
    AGREEMENT FAIL: the flow and the sign-off differ by 5.44 ps, more than 2.0 ps

The two extractions are the same: the flow's SPEF and the sign-off's equal
each other below the header, for both layouts. At release 1.1 the frozen
layout agreed within 0.75 ps at every mode and corner, and the ECO layout
missed the 2 ps bound at func SS, where the flow's worst endpoint was a
memory address pin (g_lane[2] bank 2, addr_in[6], +42.86 ps) that the
sign-off gave +54.73 ps.

Release 1.2: the cause
----------------------

``make path-compare`` reports chosen endpoints in full, clock paths
expanded, with slew, capacitance and fanout, in two sessions: the flow's
(scripts/path_report.tcl in the layout tool, set up as scripts/time_corner.tcl
sets up its timing), and one in OpenROAD that reads what the sign-off's
timing script names (build/signoff/NAME/timing/func/SS/sta.tcl, copied into
the output folder): its libraries, database, SPEF, constraints and the
script's settings, in its order. scripts/path_compare.py then sets the two
reports side by side, point by point.

Run compare-0 did so on the release 1.1 ECO layout (eco-2 against
signoff-eco-2) for the worst setup endpoint, the register hold endpoint with
the largest gap, and the port endpoint with the largest gap: the flow's
session with ``TIME_JOINT_INPUTS`` at 1 (the tool's reading, which release
1.1 used) and at 0, on eco-2's database and SPEF, and the sign-off reading
from signoff-eco-2's timing script. The sign-off
reading gave the sign-off's figures (+54.73, +127.36 and +133.56 ps). Every
clock arrival, the reconvergence credit (23.13 against 23.12 ps), the
uncertainty, the 5% derate and the memories' 10%, the memory's setup arc
(50 ps), the input slews and the order of reading (SPEF before the
constraints, and once more after them in the sign-off's script; once or
twice gave the same slack) agreed: no point of the clock paths differed by
more than the comparison's thresholds (0.5 ps of delay, 1 ps of slew,
0.1 fF), and the clock arrivals at the launching and capturing pins by no
more than 0.05 ps. One point differed on each register path::

    endpoint   g_lane[2].u_lane.g_bank[2].u_bank.u_ram            (setup, func SS)
    slack      flow +42.86 ps, sign-off +54.73 ps, gap -11.87 ps
    launch path: 48 points in both
      v g_lane[2].u_lane._05055_/Y (AOI322xp5_ASAP7_75t_SL): delay 35.61 / 23.80

    endpoint   g_lane[2].u_lane.g_slot[0].s5_stats[34]$_DFFE_PP_  (hold, func SS)
    slack      flow +98.33 ps, sign-off +127.36 ps, gap -29.03 ps
      library hold time                      4.58       0.37  <- differs
      v g_lane[2].u_lane._07049_/Y (AOI322xp5_ASAP7_75t_R): delay 23.44 / 48.31, slew 27.95 / 47.99

Both gates are AOI322s with A2 and A3 on one net. The layout tool's delay
report for the first arc gives the same table value as OpenSTA's and then
adds a term that OpenSTA's lacks::

    flow (report_dcalc, A2 ^ -> Y v)         sign-off reading (report_dcalc, A2 ^ -> Y v)
    Table value = 22.6555                    Table value = 22.6645
    Inputs that switch together: delay 11.2543, slew 2.4081

The layout tool's timer reads two inputs of one gate that carry the same
signal as switching together, by default: later on the late side (a series
stack whose two transistors turn on at once) and sooner on the early side.
The sign-off reads each input on its own. The flow now reads them as the
sign-off does, in the timing sessions, the ECO, the views and the path
reports (tools/timer.tcl, set before the libraries are read). With that,
the three endpoints read +54.67, +127.40 and +93.64 ps in the flow.

The port endpoint keeps its gap, because it comes from how the two timers
read an output budget that counts from a reference pin. The output delay is
set against the clock arrival at a register near the mean arrival
(``-reference_pin``, from the sign-off's SDC procedures). For a setup
check the layout tool takes that pin's early arrival and gives the
reconvergence credit; OpenSTA takes its late arrival and gives none, and
the procedure picks a different pin in each session::

    endpoint   sb_busy (output port clocked by clk_core)            (setup, func SS)
    slack      flow +93.64 ps, sign-off +133.56 ps, gap -39.91 ps
    data arrival time   flow 678.88, sign-off 678.81, gap +0.07
    data required time  flow 772.52, sign-off 812.37, gap -39.84
      capture  clock reconvergence pessimism         23.13       0.00  <- differs
    flow:     ^ g_lane[5].u_lane.g_slot[0].queue_offset_r[6][17]$_DFFE_PP_/CLK  1104.39 (early)
    sign-off: ^ g_lane[6].u_lane.g_slot[0].s2_stats[28]$_DFFE_PP_/CLK          1167.37 (late)

For hold it is the other way round. The flow is therefore the stricter
reader of port paths, by up to 44 ps on outputs; on a few input paths at TT
it reads up to 2.1 ps more than the sign-off. These are listed, not mended:
the budgets are met under either reading.

Release 1.2: the table before and after
---------------------------------------

``make agreement`` now also compares every endpoint that the flow lists
under its 100 ps margin with the sign-off's slack at the same endpoint
(scripts/endpoint_gaps.py, from the sign-off's facts file), and fails if a
path between registers and memories differs by more than 2 ps; paths from
or to a port are listed apart. Before is release 1.1 (final-4 and eco-2,
their sign-offs signoff-4 and signoff-eco-2); after is release 1.2 (final-5
and eco-3, signoff-5-record and signoff-eco-3-record). Slacks in ps.

::

    before: eco-2 against signoff-eco-2 (release 1.1)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +42.86    +48.30     +34.84    +35.09        5.44
    func   TT        +163.80   +161.94     +21.29    +19.43        1.86
    func   FF        +203.29   +203.25      +9.00     +8.64        0.36
    shift  SS        +497.84   +497.88     +34.84    +35.09        0.25
    shift  TT        +582.14   +582.13     +21.29    +19.43        1.86
    shift  FF        +628.21   +628.22      +9.00     +8.64        0.36
    AGREEMENT FAIL: the flow and the sign-off differ by 5.44 ps, more than 2.0 ps

    after: eco-3 against signoff-eco-3-record (release 1.2)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +48.27    +48.30     +34.84    +35.09        0.25
    func   TT        +163.80   +161.94     +21.29    +19.43        1.86
    func   FF        +203.29   +203.25      +9.00     +8.64        0.36
    shift  SS        +497.84   +497.88     +34.84    +35.09        0.25
    shift  TT        +582.14   +582.13     +21.29    +19.43        1.86
    shift  FF        +628.21   +628.22      +9.00     +8.64        0.36
    AGREEMENT PASS: largest gap 1.86 ps, limit 2.0 ps

The frozen layout read the same before and after (final-4 against
signoff-4, final-5 against signoff-5-record: the same layout), with its
largest gap 0.75 ps at TT. The 1.86 ps at TT on the ECO layout are input
paths (setup from m_axis_tready to u_egress.count[3], hold from
s_axis_tdata[69] to u_ingress.in_data[69]), whose budgets count from the
reference pin as described above.

Largest gap per endpoint, flow less sign-off, over all modes and corners
(the flow below the sign-off is negative):

.. list-table::
   :header-rows: 1

   * - layout
     - registers and memories, before
     - registers and memories, after
     - from or to ports, before
     - from or to ports, after
   * - frozen (final-4, final-5)
     - 28.32 (hold, s5_stats[34], func SS)
     - 1.52 (hold, a memory chip enable, func TT)
     - 44.01 (hold, s_axis_tready)
     - 44.01
   * - ECO (eco-2, eco-3)
     - 29.03 (hold, s5_stats[34], func SS)
     - 1.64 (hold, a memory chip enable, func TT)
     - 39.92 (setup, sb_busy)
     - 39.92

Per endpoint between registers and memories, setup went from up to 11.5 ps
(frozen) and 11.9 ps (ECO) below the sign-off to within -0.31 and +0.21 ps
of it, and hold from up to 28.3 and 29.0 ps below to within -1.26 and
+1.64 ps. The flow reads a register or memory endpoint above the sign-off
by at most 1.64 ps now. ``make path-compare`` in the release build (run
compare-1, build/compare/frozen and build/compare/eco) gives the worst setup
endpoint, the register hold endpoint and the port endpoint with the largest
gap in both readings of the flow's timer beside the sign-off's reading; the
register endpoints agree within 0.52 ps.

Seen to fail: scripts/endpoint_gaps.py with ``--limit-ps 2`` on the release
1.1 ECO timing (``ENDPOINT GAPS FAIL: an endpoint between registers and
memories differs by 29.03 ps, more than 2.0 ps``) and on a missing folder;
scripts/path_compare.py on a file that holds no path report (``PATH
COMPARE FAIL: ... holds no full path report``); scripts/path_report.tcl
with an unknown session (``PATH REPORT FAIL: PATH_SESSION is bogus, not
flow or signoff``).

The layout stages (placement, trees, routing and their repair) keep the
tool's own reading, which is stricter on late arcs through such gates: the
layouts are repaired with that margin, and the sign-off reads them as it
always did.

Skew and insertion delay
------------------------

Skew is the spread of clock arrival over every clk_core register clock pin
(17,678) and memory clock pin (56), the worse of the late and the early
arrivals, from the flow's extraction (``make check-skew``). Insertion delay
is the late arrival from the clk_core pin, with the 5% derate. The port
budgets count from the mean arrival, midway between early and late.

.. list-table::
   :header-rows: 1

   * - figure, clk_core
     - layout
     - SS
     - TT
     - FF
   * - skew
     - final-4 (frozen)
     - 32.5 ps
     - 22.5 ps
     - 21.8 ps
   * - skew
     - eco-2 (updated rules)
     - 35.4 ps
     - 24.6 ps
     - 22.3 ps
   * - insertion, late
     - final-4
     - 405.5 to 437.6 ps
     - 302.8 to 325.3 ps
     - 243.7 to 265.5 ps
   * - insertion, late
     - eco-2
     - 416.2 to 451.1 ps
     - 310.7 to 335.3 ps
     - 249.9 to 272.2 ps
   * - mean arrival (port reference)
     - final-4
     - 385.3 ps
     - 290.2 ps
     - 236.5 ps
   * - mean arrival (port reference)
     - eco-2
     - 395.3 ps
     - 297.5 ps
     - 242.3 ps

The sign-off's clock latency figure is the mean arrival at SS, which the
port budgets count from: 385.34 ps for final-4 and 395.27 ps for eco-2,
against 385.31 and 395.27 ps here. Its skew figure, over the registers
alone, is 32.1 and 34.8 ps. Release 1.0's 396 ps was the same figure for
its ECO layout.

What was not checked: the kit has one set of extraction rules, so each
corner uses the same parasitics. Crosstalk is bounded, not analysed
(runs/crosstalk.rst).
