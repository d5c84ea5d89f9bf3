Speed-grade trial at 666.6 ps
=============================

Before any change for the 1.5 GHz grade, we laid out release 2.1's RTL
with the reset-entry patch folded in, at 666.6 ps in functional mode, with
the updated kit's layer RC in every stage and its rules at extraction
(runs grade-trial-1 to grade-trial-6, at eight threads). The grade's own
flow was then judged at four threads, the count at which it is built (runs
grade-1 to grade-10).

First run
---------

The tree stage of grade-trial-1 came out at -717 ps on paths from the
distribution stage into the lanes, through chains of small inverters that
no repair of the 1.35 GHz flow had made. The stage's log showed where they
came from. The last step of the stage repairs shift-mode hold with both
modes' constraints loaded, and the tool's hold repair then won back setup
for the endpoints that looked worst in that merged session::

    [INFO RSZ-9488] 1 endpoints that miss hold take setup slack, which setup repair has to win back.
    [INFO RSZ-0094] Found 19494 endpoints with setup violations.
            0 |  ... | -1547.137 | -21343813.3 |  19494 | g_lane\[1\]...queue_offset_r\[4\]\[0\]$_DFFE_PP_/SE
    [INFO RSZ-0051] Resized 29803 instances: 6909 up, 0 up match, 2130 down, 20764 VT

The scan enable's paths read over 1.5 ns late in the merged session, so
the repair resized most of the design against them. Letting that hold
repair take setup (flow/setup.tcl, repair_shift_hold) took the tree stage
to -30.5 ps, and func setup is repaired again by the route stage and the
last stage.

Paths by class
--------------

Worst func setup at SS of grade-trial-2, the release 2.1 flow with only
that fix, from make stage-timing's scripts (placement with ideal clocks and
the tree stage on the flow's estimate, the routed layout extracted before
and after the last stage):

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - tree
     - routed
     - final
     - worst final endpoint
   * - lane arithmetic
     - +32.7
     - +0.7
     - +37.7
     - +37.7
     - g_lane[4] f3_p3[19] from t3[7]
   * - coefficient read
     - >= 100
     - +38.9
     - >= 100
     - >= 100
     -
   * - configuration broadcast to the banks
     - +45.5
     - -30.5
     - +23.1
     - +23.1
     - g_lane[4] bank 2 addr_in[0] from u_config.access[224]
   * - 128-bit buses across the band
     - +61.7
     - +7.0
     - +47.6
     - +47.6
     - g_lane[5] s1_u[17] from u_dist.data[1][99]
   * - ports
     - +33.6
     - -11.4
     - -59.0
     - +1.3
     - u_egress.count[4] from m_axis_tready
   * - control and telemetry
     - +38.9
     - +3.9
     - -23.3
     - +10.2
     - u_basis.term1[10] from u_config.snap_die_ref[1]

The last stage, which repairs setup under 20 ps on the routed layout's own
extraction without moving cells, took the port class from -59.0 to +1.3 ps.
No class was left negative, so no path called for a change of the RTL's
timing. The layout had 69,922 cells, 25.3% SLVT, hold +3.8 ps at FF, and
clk_core skew of 53.0 / 35.1 / 28.2 ps at SS / TT / FF. Under the
crosstalk bound its worst func setup was -144.1 ps, with 1,348 endpoints
negative, 968 of them on the configuration broadcast, 183 on the buses,
167 on the basis terms to the lanes and 10 on the coefficient read.

Clock tree
----------

The skew of 53.0 ps came from one register of the distribution stage,
u_dist.data[1][114], 37 ps behind the mean. It is one of eleven registers
on a fine-grain gate that synthesis gave the stage, spread over 127 um of
the band, and the gate's leaf buffer drove a long wire::

    u_dist.clockgate$_10/GCLK (ICGx2_ASAP7_75t_R)      39.3  362.3
    clkbuf_0_u_dist__0032_/Y (BUFx12f_ASAP7_75t_L)     32.7  394.9
    clkbuf_leaf_3_u_dist__0032_/Y (BUFx4_ASAP7_75t_L)   58.9  453.8

.. list-table::
   :header-rows: 1

   * - run
     - change to the tree stage
     - setup SS
     - hold FF
     - skew SS / TT / FF
     - idle, full load
   * - grade-trial-2
     - none
     - +1.33
     - +3.75
     - 53.0 / 35.1 / 28.2
     -
   * - grade-trial-3
     - no skew on purpose (-may_skew 0)
     - +1.33
     - +3.75
     - 53.0 / 35.1 / 28.2 (no change)
     -
   * - grade-trial-4
     - no skew limit (-max_skew 0), so that the repair keeps the tree
     - +17.61
     - +5.35
     - 41.9 / 36.8 / 37.1
     -
   * - grade-trial-5
     - the tree kept as built through the later repairs
     - +20.14
     - +4.88
     - 46.7 / 31.1 / 26.5
     - 0.867 mW, 53.72 mW
   * - grade-trial-6
     - as grade-trial-5, with spread clock gates cloned
     - +19.95
     - +5.53
     - 31.1 / 24.0 / 21.3
     - 1.037 mW, 55.88 mW

The power of grade-trial-5 and grade-trial-6 was measured on layouts
rebuilt at four threads, with the bench at its default period of 740.7 ps,
so it is the 1.35 GHz rate. Cloning met the skew aim but took idle power
over the limit: the tree builder also cloned the unit gates (always-on,
basis, centre, drift and reader), whose copies hang on the trunk, which
runs at idle. The grade's flow at first held the fifteen unit gates
dont_touch while the tree was built, so that only fine-grain gates were
cloned (grade-3 below).

Grade flow at four threads
--------------------------

Power is measured with the workload at 666.6 ps from here on. Every run
has the updated kit, release 2.1's south pins and the kept tree.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS
     - hold FF
     - skew SS / TT / FF
     - idle, full load
   * - grade-1
     - cloning, double spacing on the read data nets
     - +12.25
     - +4.07
     - 39.6 / 29.0 / 25.7
     -
   * - grade-2
     - and on the configuration broadcast
     - +6.61
     - +4.85
     - 39.6 / 29.0 / 25.7
     -
   * - grade-3
     - unit gates held out of the cloning, slew repaired after the route stage's hold repair
     - +15.19
     - +5.53
     - 36.3 / 26.6 / 28.6
     - 0.734 mW, 62.62 mW
   * - grade-4
     - only the bus pipes' gates may be cloned, every other gate held
     - -3.81
     - +9.25
     - 46.2 / 32.8 / 39.1
     -
   * - grade-5
     - no cloning, unit gates held
     - +24.28
     - +5.72
     - 41.7 / 32.8 / 28.4
     - 0.721 mW, 61.95 mW
   * - grade-6
     - no cloning, nothing held
     - -38.60
     - +4.00
     - 39.2 / 30.7 / 26.1
     - 0.992 mW, 62.20 mW
   * - grade-7
     - grade-6 with the distribution stage's last hop loaded in lane groups (RTL)
     - +9.49
     - +4.34
     - 35.7 / 25.7 / 21.2
     - 0.969 mW, 60.55 mW
   * - grade-8
     - grade-7 with the output queue's next state formed for both values of m_axis_tready (RTL)
     - +14.47
     - +5.35
     - 42.0 / 29.7 / 29.5
     - 0.947 mW, 60.61 mW
   * - grade-9
     - grade-8 with power recovery after the route stage's setup repair
     - +19.26
     - +6.06
     - 47.9
     - 0.951 mW, 60.62 mW

Cloning met the skew aim in grade-3 (36.3 ps) but its clock power, 19.4 mW
at full load against 16.1 mW for release 2.1's tree at the same rate, took
the block over the grade's limit of 61.4 mW. Holding the unit gates kept
them at ICGx2 and idle power at 0.72 mW, but the tree builder then added
about 300 clock buffers below them (1,135 against 821), and full load stayed
over the limit. With the gates free, the builder sizes them up to ICGx8DC,
whose clock pins toggle at idle, and idle power rose to 0.95 to 0.99 mW.

The port class decided grade-6: the routed layout read -149.1 ps on 176
endpoints from m_axis_tready into the output queue's pointers, count and
loads, and the last stage left -38.6 ps::

    m_axis_tready (in)                          25.0   764.7
    input1/Y (BUFx6f_ASAP7_75t_SL)               25.9   790.6
    u_egress._4003_/Y (NOR2x1p5_ASAP7_75t_SL)    10.2   833.8
    ...  eight gates of the count's adder ...
    u_egress.count[4]$_DFF_P_/D                          1032.2
    slack (VIOLATED)                                      -38.6

The output stage now forms the queue's next state for both values of the
port and lets the port select it (grade-8): the routed layout reads -23.2
ps on one endpoint there, and the last stage +20.1 ps. The lane groups of
grade-7 gave the distribution stage's registers a clock gate each near
their lane. Their skew gain did not repeat in grade-8 (42.0 ps), where the
extremes were other registers, so the skew aim of 35 ps stays missed at SS.
Power recovery changed one cell in grade-9, so the flow does not use it.
The grade's flow is that of grade-8.

Figures for the placed slack before and after the two RTL changes come from
make stage-timing on grade-6 and grade-10 (the grade's build), in the
table of section "Paths by class" of the grade's record (runs/grade.rst).
