gate-1: clock gating of the unit branches in idle (release 2.0)
================================================================

Release 1.2 drew 2.81 mW of standard-cell power at TT with no frame in
flight, and a frame takes 7.6 us of every 16.7 ms at 60 Hz, so that idle
figure is very nearly the block's average. Split by clock branch with
scripts/power_branches.py (``make power-branches``, run power-1), on the
release 1.2 layout (final-5) and its ECO (eco-3)::

    group                  cells       idle  leakage  share   full load  leakage  share
    trunk                     26     0.2887   0.0001  10.3%      0.2887   0.0001   0.5%
    u_icg_centre            1396     0.7359   0.0018  26.2%      0.8722   0.0018   1.7%
    u_icg_east              2926     1.0370   0.0021  36.9%      2.8393   0.0020   5.4%
    u_icg_west               785     0.5498   0.0009  19.5%      2.9537   0.0007   5.6%
    logic                  46010     0.1469   0.1437   5.2%     15.0124   0.1056  28.6%

The west, centre and east gates were always enabled, and the 247 clock
buffers and 4,470 registers behind them drew 2.32 mW of the 2.81 mW, 1.95 mW
of it in the buffers. (The hand count of runs/clock_structure.rst gave 2.01
mW to these branches and 0.35 mW to the tree above the gates; the script
charges each net to its driver, so the net from the last trunk buffer to a
gate is the trunk's.)

Fix
---

The RTL of commit cf3f3cd gives the three gates one enable, ``unit_clock_on``,
an OR of register terms that is low whenever no register behind the gates
changes at the next edge (specification, section "Clock gating in idle").
Sixteen registers that must follow the ports and the telemetry crossing in
every cycle move to a new always-on gate, and the telemetry reader gets a
gate of its own, which the design review asked for (row 39). The sequencer's
phase counter now holds at IDLE. The flow is unchanged but for the port
buffers and the ECO, below. Outline, pins and memory places are those of
release 1.2.

The first layout of this RTL (final-6, commit 9eab857's flow) met timing
and gave 0.722 mW of idle power, but its recorded sign-offs failed:

* ``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  rst_tel_n``. Timing repair had taken out the port's buffer, which the
  release 1.2 layout kept by chance. The net between each port and its
  buffer is now held (flow/floorplan.tcl), so the buffer stays and can
  still be resized.
* ``fail cells_moved: 1 (at most 0)`` in the ECO: the layout tool's hold
  repair moved one inverter (rebuffer5926) by 0.108 um to shorten a wire.
  The ECO's repairs now take the tool's option that moves no cell (the
  tools' hook file), and the ECO stops with ``ECO FAIL: 1 cells moved`` when
  one moves, as it did on final-6 with the old options.

The layouts of record are final-7 and its ECO eco-5, from commit 4fb9bdd's
flow (the same at the release commit 0db0ce4).

Results
-------

Power at TT in the workload's windows (``make check-power`` and ``make
power-branches``), frozen layouts:

.. list-table::
   :header-rows: 1

   * - group
     - idle, 1.2 (mW)
     - idle, 2.0 (mW)
     - full load, 1.2 (mW)
     - full load, 2.0 (mW)
   * - trunk, entry buffer to the gates
     - 0.289
     - 0.323
     - 0.289
     - 0.323
   * - west branch
     - 0.550
     - 0.002
     - 2.954
     - 2.971
   * - centre branch
     - 0.736
     - 0.003
     - 0.872
     - 0.833
   * - east branch
     - 1.037
     - 0.003
     - 2.839
     - 2.824
   * - always-on branch (16 registers)
     - 
     - 0.132
     - 
     - 0.132
   * - reader branch (65 registers)
     - in centre
     - 0.001
     - in centre
     - 0.029
   * - eight lane branches
     - 0.017
     - 0.019
     - 30.53
     - 30.62
   * - basis and drift branches
     - 0.002
     - 0.003
     - 0.002
     - 0.003
   * - logic
     - 0.147
     - 0.212
     - 15.012
     - 15.000
   * - clk_tel tree and registers
     - 0.036
     - 0.036
     - 0.036
     - 0.036
   * - total (leakage)
     - 2.814 (0.163)
     - 0.733 (0.233)
     - 52.53 (0.123)
     - 52.77 (0.190)

Idle power fell from 2.81 to 0.733 mW on the frozen layout, against the
release's limit of 1.0 mW, and to 0.733 mW on the ECO layout (52.77 mW at full load). Full load
rose by 0.46% (limit 1%). What is left in idle is the tree above the gates
(0.32 mW, now fifteen gates), the always-on branch (0.13 mW, 0.10 of it in
its seven buffers, which run from the west edge to the east edge),
leakage (0.23 mW, more than before since SLVT cells went from 18.5% to 22.9%
of the cells) and the clk_tel tree. The gate bench (``make gate-idle``) saw
no clock edge on the three branches in the 2,499 edges of the idle window.

The clock tree and timing, before (release 1.2: final-5, eco-3) and after
(final-7, eco-5). Skew is the larger of the late and early spreads over
every register and memory clock pin (``make check-skew``); setup and hold
are the sign-off's worst over both modes and three corners:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, 1.2
     - frozen, 2.0
     - ECO, 1.2
     - ECO, 2.0
   * - skew SS / TT / FF (ps)
     - 32.5 / 22.5 / 21.8
     - 47.6 / 33.8 / 25.7
     - 35.4 / 24.6 / 22.3
     - 51.2 / 36.5 / 27.8
   * - late insertion at SS (ps)
     - 405.5 to 437.6
     - 401.9 to 449.5
     - 416.2 to 451.1
     - 414.4 to 465.6
   * - setup / hold (ps)
     - +51.7 / +7.6
     - +45.0 / +8.6
     - +48.3 / +8.6
     - +38.6 / +11.1
   * - clk_core clock buffers
     - 739
     - 757
     - 739
     - as frozen
   * - placed cells
     - 66,380
     - 66,418
     - 66,391
     - 66,426
   * - cell area (um2)
     - 10,905
     - 11,014
     - 10,905
     - 11,014

Insertion delay of each branch at SS (mean, lowest and highest late arrival,
frozen layouts):

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - 1.2 (ps)
     - 2.0 (ps)
   * - lanes 0 to 7
     - 12,336
     - 413.9 to 418.8 (407.6 to 435.7)
     - 414.6 to 424.7 (401.9 to 440.7)
   * - west
     - 620 / 617
     - 414.6 (405.5 to 437.6)
     - 420.3 (413.2 to 445.7)
   * - centre
     - 1,215 / 1,138
     - 420.7 (413.9 to 432.1)
     - 429.4 (421.3 to 449.5)
   * - east
     - 2,635 / 2,634
     - 414.6 (408.5 to 421.7)
     - 419.0 (413.3 to 431.1)
   * - always-on
     - 16
     - 
     - 422.5 (420.5 to 428.4)
   * - reader
     - 65
     - 
     - 422.5 (418.6 to 424.4)
   * - basis
     - 194
     - 419.3 (416.6 to 426.0)
     - 428.1 (424.1 to 433.7)
   * - drift
     - 734
     - 419.7 (415.3 to 423.8)
     - 428.2 (424.0 to 434.4)

The new branches sit inside the spread of the others. The skew is set by
single sinks: the centre branch's configuration register access[179]
(449.5 ps) against a lane 6 register (401.9 ps). The tree builder reported
24.6 ps at placement, within its bound of 35 ps, and the routed clock wires
spread it to 47.6 ps, which meets the specification's 60 ps but not the aim
of 35 ps. A second pass of the tool's tree repair at the end of the tree
stage changed nothing. The enable of the three gates, gathered from the
whole band, meets its clock-gating check at SS by 129 ps or more on the
frozen layout and 115 ps or more on the ECO layout.

Checks of the change
--------------------

* ``make lockstep``: release 1.2's RTL (commit f6d94a6, written out and
  renamed by scripts/reference_rtl.py) beside the design on all 19 runs of
  the locked and the new vector sets, every output port compared at every
  clk_core edge once both resets had been released; 19 of 19 equal
  (1,988,607 edges in all). It failed on a reference copy with one changed
  constant (``LOCKSTEP FAIL: m_axis_tdata differs at 60.280 ns``).
* ``make gate-idle``: no edge on the three branch clocks in the workload's
  idle window; on release 1.2's RTL it fails with 2,499 edges on each.
* The wake-up sets (idle_beat, idle_tel, idle_reset, idle_config) run in
  the sign-off as an extra bench, with a check that a start of frame after
  idle is accepted 35 edges after it is first seen, as release 1.2 does.
* The sign-off's bench, coverage (99.9% of lines, 99.4% of branches) and
  mutants (29 of 30 and 18 of 20 caught) pass. Survivors 18 and 95 are
  those of release 1.2. Survivor 100, bit 1 of the memory-window counter
  stuck at 1, keeps the lane and unit clocks running and changes no port;
  only the gate bench catches it, which the sign-off's mutant run cannot
  use, since a bench of the sign-off may not look inside the design.

Sign-off
--------

The recorded sign-offs ran on a build of commit 4fb9bdd's files, side by
side with four jobs each (4,646 s)::

    SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record

A clean checkout of the release commit 0db0ce4 with an empty build folder
then ran ``make signoff SIGNOFF_ARGS="--release"``; the frozen layout came
out byte for byte as recorded::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 238 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 489 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu_eco: 32 passed; not applicable: antenna, levels

    PASS  faults       7 of 7 items passed, 488 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels

The ECO's frozen check measured cells_added 8 and cells_moved, cells_removed
and cells_resized 0. make signoff passed 25 of its 27 steps: make agreement
failed on the miss below, and make path-compare found none of the endpoint
lists that agreement writes, since agreement stopped at its first failing
comparison. With the recipe mended (commit 2b7375a), agreement on the same
build wrote them and failed on the same figures, and path-compare passed. Mutants: 29 of 30 over all modules and 18 of 20 in
control logic caught.

Agreement of the flow's timing (agree-2)
----------------------------------------

``make agreement`` fails on these layouts, and the miss is listed in
signoff/pending. The worst slacks by mode and corner agree within 0.45 ps on
the frozen layout, but the ECO layout's func setup at FF reads +213.14 ps in
the flow against +217.03 ps in the sign-off, 3.89 ps apart. The flow's worst
there is the sb_error output, a port path, whose budget counts from a
reference pin that the two timers read from opposite sides (runs/extraction.rst).
Between registers and memories, one endpoint on each layout is apart by more
than 2 ps::

    func   TT     hold  inside   31194      -0.80      +2.22  g_lane[1].u_lane.g_table[0].u_table.u_ram/ren_in (+91.75 flow, +89.53 sign-off)
    func   TT     hold  inside   30703      -0.90      +2.21  g_lane[1].u_lane.g_table[0].u_table.u_ram/ren_in (+95.55 flow, +93.34 sign-off)

``make path-compare``'s scripts, run on that endpoint and on the ECO
layout's largest setup gap of final-6 (2.72 ps at a coefficient bank's
ce_in), put the whole gap on one gate's output slew::

    v g_lane[1].u_lane.g_table[0].u_table._085_/Y (AOI21xp5_ASAP7_75t_R): slew 20.77 / 13.95; arrival 400.92 / 400.80
    v rebuffer7969/Y (HB1xp67_ASAP7_75t_R): delay 46.03 / 43.86; arrival 446.97 / 444.68

    ^ g_lane[7].u_lane.g_bank[0].u_bank._003_/Y (NOR3xp33_ASAP7_75t_R): slew 44.50 / 54.60; arrival 829.99 / 830.13

The sign-off gives a gate's output the worst slew over all of its input
arcs (the least one for hold), and reported the NOR3's output slew of 54.60
ps from its input A (55.98 ps by report_dcalc), while the path runs
through B (45.63 ps). The flow keeps the slew of the arc on the path. The
flow is then the looser reader at such gates, by up to 2.2 ps here and at
endpoints with more than 89 ps of slack. We found no setting of the layout
tool that merges slews as the sign-off does. The check stays as it is, and
its miss is listed, since the ECO decides by the flow's timing and its
margins (10 ps setup, 6 ps hold) are larger than the gap.

Not checked
-----------

* Idle power with telemetry at full rate: the workload's idle window has no
  telemetry word, so the reader's two cycles a word are not in the figure.
* scan_en or test_mode raised while the block idles, in RTL simulation; the
  shift simulation on each netlist clocks every flop through all gates.
* That the enable is exact is shown only at the ports: dropping any one of
  30 of its 39 terms changed no port on any run, since they overlap.
* The skew aim of 35 ps is missed at SS and TT, on both layouts.
