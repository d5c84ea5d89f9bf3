xtalk-1: a bound on crosstalk
=============================

Neither the sign-off nor the flow analyses crosstalk: both count every
coupling capacitance of the SPEF as grounded, once. The routed layout is
dense over the column tables (M6 uses 68 to 88% of its tracks there,
runs/congestion.rst), and half of all wire capacitance is coupling. ``make
crosstalk`` bounds the effect from the extraction alone. It is an estimate,
not an analysis: it knows no timing windows and no switching directions.

Method
------

Each layout is timed one mode and corner a session (scripts/time_corner.tcl
with ``TIME_COUPLING``), with the specification's derates and uncertainty
and the flow's own extraction (OpenRCX, the same SPEF that the sign-off
reads):

* setup at SS with every coupling capacitance counted twice, as if each
  neighbour switched against the victim;
* hold at FF with every coupling capacitance left out, as if each neighbour
  switched with it.

The factor applies to all nets, clock nets too, so launch and capture clocks
move alike above their common point, where the reconvergence credit takes
the move back. A stricter bound would count the coupling twice on the late
side and not at all on the early side in one session; it was not run. The
port budgets count from the mean clock arrival of the same session, so they
move with the clock. scripts/crosstalk_bound.py sets the bound beside the
layout's own timing and lists the nets with the largest coupling share from
the SPEF.

Figures
-------

Run xtalk-1, ``make crosstalk`` in the release build of commit f6d94a6
(build/crosstalk/summary.txt). Slacks in ps; own timing is the flow's
session with the coupling counted once, which agrees with the sign-off
within 2 ps (runs/extraction.rst).

.. list-table::
   :header-rows: 1

   * - layout, mode
     - setup at SS, own timing
     - setup at SS, coupling twice
     - hold at FF, own timing
     - hold at FF, coupling left out
   * - frozen (final-5), func
     - +51.67
     - -85.53
     - +7.44
     - -6.58
   * - frozen (final-5), shift
     - +502.03
     - +481.14
     - +7.44
     - -6.58
   * - ECO (eco-3), func
     - +48.27
     - -137.80
     - +9.00
     - +0.45
   * - ECO (eco-3), shift
     - +497.84
     - +475.08
     - +9.00
     - +0.45

The worst func-mode endpoints under the bound, ECO layout::

    setup  -137.80  u_config.response_data[62]$_DFFE_PP_/D  from g_lane[7].u_lane.g_slot[0].f2_col[62]$_DFFE_PP_/QN
    setup  -137.00  g_lane[0].u_lane.g_bank[4].u_bank.u_ram/wd_in[32]  from u_config.access[117]$_DFFE_PP_/QN
    setup  -128.21  g_lane[3].u_lane.t3[4]$_DFFE_PP_/D  from u_basis.term3[4]$_DFFE_PP_/QN
    setup  -123.80  g_lane[4].u_lane.t3[4]$_DFFE_PP_/D  from u_basis.term3[4]$_DFFE_PP_/QN
    setup  -123.55  u_dist.data[0][108]$_DFFE_PP_/D  from u_ingress.decode_beat[108]$_DFFE_PP_/QN
    hold     +0.45  u_ingress.in_data[94]$_DFFE_PP_/D  from s_axis_tdata[94]
    hold     +1.30  g_lane[0].u_lane.g_table[0].u_table.u_ram/raddr_in[3]  from g_lane[0].u_lane.f0_entry[3]$_DFFE_PP_/QN

and on the frozen layout::

    setup   -85.53  u_config.response_data[62]$_DFFE_PP_/D  from g_lane[7].u_lane.g_slot[0].f2_col[62]$_DFFE_PP_/QN
    setup   -83.70  g_lane[0].u_lane.g_bank[4].u_bank.u_ram/wd_in[32]  from u_config.access[117]$_DFFE_PP_/QN
    hold     -6.58  u_ingress.in_data[7]$_DFFE_PP_/D  from s_axis_tdata[7]
    hold     -5.41  u_ingress.in_data[39]$_DFFE_PP_/D  from s_axis_tdata[39]

Coupling in the extraction
--------------------------

Of the wire capacitance in the extraction, 52.1% is coupling, in both
layouts (170,219 fF of wire in the frozen layout, 187,255 fF at the updated
rules). The nets with the most coupling capacitance, ECO layout (wire
capacitance coupled to neighbours, and its share of the net's wire
capacitance)::

    38.51 fF   78.4%  g_lane[3].u_lane._01420_   coefficient bank 4, rd_out[5]
    38.29 fF   83.2%  g_lane[2].u_lane._01577_   rd_out[6]
    37.91 fF   79.3%  g_lane[2].u_lane._01576_   rd_out[5]
    37.36 fF   88.1%  g_lane[3].u_lane._01501_   bank 1, rd_out[8]
    37.04 fF   84.8%  g_lane[3].u_lane._01532_   rd_out[0]
    36.94 fF   75.1%  g_lane[3].u_lane._01418_   rd_out[3]
    35.12 fF   76.6%  net16246                   a repair buffer's output
    35.10 fF   86.6%  g_lane[4].u_lane._01543_   rd_out[11]
    34.86 fF   86.4%  g_lane[0].u_lane._01592_   rd_out[5]
    34.71 fF   84.6%  g_lane[2].u_lane._01464_   rd_out[10]

Among nets of at least 2 fF of wire, the largest shares are 88 to 90%,
again mostly memory read data (g_lane[4].u_lane._01588_, 38.9 fF at 88.2%;
g_lane[3].u_lane._01501_ above). The 776 clock nets have a median coupling
share of 29.6%; the largest, 79.1%, is the root of a configuration-unit
gate's tree (clknet_0_u_config__0625_).

The nets with the most coupling capacitance are the coefficient memories'
read data (``rd_out``), which run from the memory rows into the band and
carry 40 to 48 fF of wire each, three quarters or more of it to their
neighbours.

Hold under the bound: mended in the ECO
---------------------------------------

The hold endpoints that go negative under the bound are all registers of
the input stage behind s_axis_tdata (u_ingress.in_data), whose paths from
the port are one input buffer long. On the port's net and the buffer's
output most of the load is coupling: for in_data[7] on the frozen layout at
the updated rules, the port net's 13.3 fF fall to 3.6 fF without it and the
buffer output's 7.8 fF to 3.4 fF. Leaving the coupling out speeds the data
path from the port by 36 ps, while the clock at the reference pin that the
port budget counts from and the register's own clock each come about 15 to
16 ps sooner; with the sharper slew the hold time grows by 3 ps. Hold went
from +32.9 to -5.8 ps (run xtalk-0, scripts/path_report.tcl with
``TIME_COUPLING`` 1 and 0). Wider spacing, a wider wire or another layer takes
coupling away, so none of them can add hold delay; the fix is delay. The
ECO times the frozen layout at the updated rules under the bound
(build/eco/before_bound, FF, coupling left out) and puts one delay cell
(HB1xp67_ASAP7_75t_R, the cell of the flow's own hold repair) in front of
each endpoint that goes negative there (build/eco/reports/eco_crosstalk_hold.txt,
endpoint, slack under the bound in ps, new cell)::

    u_ingress.in_data[7]$_DFFE_PP_/D   -5.81  xtalk_hold22572
    u_ingress.in_data[39]$_DFFE_PP_/D  -4.52  xtalk_hold22573
    u_ingress.in_data[95]$_DFFE_PP_/D  -3.33  xtalk_hold22574
    u_ingress.in_data[91]$_DFFE_PP_/D  -3.03  xtalk_hold22575
    u_ingress.in_data[57]$_DFFE_PP_/D  -3.00  xtalk_hold22576
    u_ingress.in_data[41]$_DFFE_PP_/D  -1.83  xtalk_hold22577
    u_ingress.in_data[79]$_DFFE_PP_/D  -1.66  xtalk_hold22578
    u_ingress.in_data[58]$_DFFE_PP_/D  -1.18  xtalk_hold22579
    u_ingress.in_data[3]$_DFFE_PP_/D   -0.93  xtalk_hold22580
    u_ingress.in_data[21]$_DFFE_PP_/D  -0.64  xtalk_hold22581
    u_ingress.in_data[33]$_DFFE_PP_/D  -0.23  xtalk_hold22582

On the ECO layout the worst hold under the bound is then +0.45 ps. The
cells cost the input stage's setup little (runs/eco.rst gives each
endpoint's hold and setup before and after).

The frozen layout keeps its -6.58 ps under the bound: it is the
release before the kit update and is not changed.

Setup under the bound: listed
-----------------------------

Under the bound, 685 func-mode setup endpoints of the ECO layout are
negative, down to -137.80 ps (159 endpoints, down to -85.53 ps, on the
frozen layout). They lie on the configuration read-back, the memory address
broadcast, the basis terms to the lanes and the distribution of input
beats: the block's long wires. On the worst path (run xtalk-1-path,
scripts/path_report.tcl with ``TIME_COUPLING`` 1 and 2 on the ECO layout),
the data arrives 266 ps later under the bound and the capture clock 31 ps
later; 182 ps of the 266 come from four stages that drive long nets whose
load nearly doubles::

    flow, coupling once:   2  21.0 fF  130.4  89.6  v g_lane[7].u_lane._08078_/Y (INVx3_ASAP7_75t_R)
    under the bound:       2  34.6 fF  205.2 140.6
    flow, coupling once:   1  23.6 fF  149.9  98.1  ^ rebuffer4213/Y (INVx3_ASAP7_75t_R)
    under the bound:       1  40.8 fF  267.5 156.5

(fanout, load, slew and delay in ps; the register's QN and a slew buffer
are the other two). Double spacing or a wider rule on such nets would take
part of it back, but the 685 endpoints run through many of them, in the
densest routing of the block (M6 over the column tables), and the bound
counts every neighbour as switching against every victim at once, which a
timing-window analysis would not. No change is made from this report: the
bound puts the slowest path at 878.5 ps against the 740.7 ps period, and
that stays an open weakness, listed in the README. Shift mode keeps more
than 470 ps under the bound.

Seen to fail
------------

scripts/crosstalk_bound.py was run once without ``--report-only`` on these
figures and stopped (``CROSSTALK FAIL: the bound goes negative: ...``), and
once with a session's summary removed (``CROSSTALK FAIL: .../summary.txt is
missing``).

Release 2.0 (xtalk-2)
---------------------

The same bound on the release 2.0 layouts, final-7 and eco-5 (``make
crosstalk`` in the record build of commit 4fb9bdd). The ECO mends the
frozen layout's hold under the bound with 8 delay cells, this time in front
of column-table write-data pins behind the configuration unit's access
register, and setup under the bound is worse than at release 1.2 on both
layouts (1,086 ECO endpoints below zero against 685).

.. list-table::
   :header-rows: 1

   * - layout, mode
     - setup at SS, own timing
     - setup at SS, coupling twice
     - hold at FF, own timing
     - hold at FF, coupling left out
   * - frozen (final-7), func
     - +45.41
     - -105.87
     - +8.98
     - -5.76
   * - frozen (final-7), shift
     - +541.27
     - +527.74
     - +8.98
     - -5.76
   * - ECO (eco-5), func
     - +38.55
     - -148.02
     - +10.72
     - +0.24
   * - ECO (eco-5), shift
     - +538.74
     - +523.91
     - +10.72
     - +0.24

::

    eco: worst endpoints of func mode under the bound
      setup  -148.02  g_lane[0].u_lane.g_bank[2].u_bank.u_ram/ce_in  from u_config.access[240]$_DFFE_PP_/QN
      setup  -145.52  g_lane[4].u_lane.g_table[0].u_table.u_ram/wdata_in[2]  from u_config.access[3]$_DFFE_PP_/QN
      hold     +0.24  g_lane[6].u_lane.g_table[0].u_table.u_ram/wdata_in[50]  from u_config.access[51]$_DFFE_PP_/QN
    frozen: 70381 nets, 171733 fF of wire capacitance, 52.5% of it coupling

The worst paths are again the configuration unit's memory control
broadcast across the band. The frozen layout keeps -5.76 ps of hold under
the bound (441 setup endpoints below zero), and no change is made from the
setup figures, as before.

Release 2.1 (xtalk-3)
---------------------

make crosstalk now bounds the three layouts of release 2.1: the frozen
layout with its spares (final-8), the kit-update ECO (eco-6) and the
reset-entry ECO, the hand-off (reset-1).

.. list-table::
   :header-rows: 1

   * - layout, mode
     - setup SS
     - bound
     - hold FF
     - bound
   * - frozen (final-8), func
     - +38.40
     - -140.73
     - +6.24
     - -6.42
   * - frozen (final-8), shift
     - +498.50
     - +477.02
     - +6.24
     - -6.42
   * - kit update (eco-6), func
     - +13.09
     - -184.94
     - +7.45
     - +0.53
   * - kit update (eco-6), shift
     - +494.37
     - +470.89
     - +7.45
     - +0.53
   * - reset entry (reset-1), func
     - +13.08
     - -184.94
     - +6.62
     - +0.53
   * - reset entry (reset-1), shift
     - +494.36
     - +470.77
     - +6.62
     - +0.53

::

    reset: worst endpoints of func mode under the bound
      setup  -184.94  g_lane[0].u_lane.g_bank[3].u_bank.u_ram/addr_in[0]  from u_config.access[213]$_DFFE_PP_/QN
      hold     +0.53  g_lane[2].u_lane.g_table[0].u_table.u_ram/wdata_in[27]  from u_config.access[28]$_DFFE_PP_/QN

The worst setup paths are still the configuration unit's broadcast to the
memories, whose nominal slack the kit update took to +13.1 ps; under the
bound 1,572 func setup endpoints of each ECO layout are below zero (659 on
the frozen layout). The kit-update ECO's delay cells mend the frozen
layout's -6.42 ps of hold under the bound, and the reset-entry ECO, which
changed no cell, keeps +0.53 ps. No change is made from the setup figures.
