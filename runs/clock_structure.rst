clock-1: trunk to the taps against the tree from the port
==========================================================

The specification's clock structure has clk_core rise through the notch to a root buffer in the
middle of the band, and a balanced trunk from there to the eight lane gates and the west, centre
and east gates. The tree as built (final-2) differs. The tree builder starts at the port and runs
through the 13 lane and unit gates wherever placement left them, so the gates are reached 160 to
310 ps after the port at the slow corner and only the registers below them share a gate.

We built the specification's structure from the same placement with flow/cts_trunk.tcl and took
it through the flow's own route and finish scripts. The script finds the band and the notch from
the rows of 2048x39 memories (band 168.76 to 251.36 um, notch 265.46 to 288.90 um), places a
repeater halfway up the notch and the root at 277.18, 210.06 um, and moves the 13 gates to within
9 um of the root. The tree builder then runs on the gate outputs alone. Listing every net behind a
fine-grain gate too left those trees unbalanced against their parents (259 ps of skew at
placement), so the fine-grain gates stay unlisted and the tree builder counts their delay into
the branch above. The 32 fine-grain gates whose registers span more than 50 um are moved to the
middle of them, and the 18 whose nets still span more than 70 um get trees of their own in a
first pass. The branches are then lined up at the slow corner by chains of BUFx2 right behind
the early gates, 43 buffers in all (six behind basis and drift, none behind lane 0).

Results
-------

Arrivals are at the clk_core pins of the 17,678 registers and 56 memory clock pins, on the final
extracted parasitics, one corner a session, with the specification's derates. Skew is the larger
of the late and early spread, as in ``make check-skew``. Slew is counted at every pin of the
clk_core tree from the gates down. Power is at TT with the activity of the workload's windows,
as in ``make check-power``, and the trunk is every cell from the entry buffer to the gates' clock
pins, with its output nets.

.. list-table::
   :header-rows: 1

   * - figure
     - tree from the port
     - trunk to the taps
   * - arrival at the gates, SS
     - 160 to 310 ps
     - 124 to 125 ps
   * - skew SS / TT / FF
     - 40.8 / 28.8 / 25.0 ps
     - 41.8 / 30.0 / 31.7 ps
   * - largest slew TT / SS
     - 54.3 / 64.3 ps
     - 52.4 / 65.1 ps
   * - tree pins over 60 ps, TT / SS
     - 0 / 13 of 22,472
     - 0 / 12 of 22,912
   * - tree buffers, both clocks
     - 830
     - 989, with 43 in chains, riser and root
   * - trunk cells, idle power
     - 30 cells, 0.352 mW (12.5 % of idle)
     - 2 cells and the entry, 0.066 mW (1.5 % of idle)
   * - west, centre and east branches, idle
     - 2.01 mW
     - 3.90 mW
   * - idle / full load, standard cells
     - 2.806 / 54.471 mW
     - 4.310 / 60.965 mW
   * - idle power ratio (limit 15 %)
     - 5.2 %
     - 7.1 %
   * - setup / hold WNS, global routes
     - +4.8 / +19.7 ps
     - +2.4 / +20.0 ps
   * - setup / hold WNS, extracted
     - +18.5 / +10.5 ps
     - -1.3 / -6.2 ps

Insertion delay of each branch at the slow corner, as the mean over the branch's pins with the
lowest and highest arrival:

.. list-table::
   :header-rows: 1

   * - branch
     - pins
     - tree from the port (ps)
     - trunk to the taps (ps)
   * - lane 0
     - 1,556
     - 391 (386 to 401)
     - 426 (419 to 431)
   * - lane 1
     - 1,540
     - 401 (392 to 411)
     - 424 (418 to 436)
   * - lane 2
     - 1,540
     - 406 (399 to 415)
     - 422 (416 to 431)
   * - lane 3
     - 1,540
     - 395 (389 to 401)
     - 419 (410 to 431)
   * - lane 4
     - 1,540
     - 396 (387 to 404)
     - 414 (405 to 425)
   * - lane 5
     - 1,540
     - 403 (397 to 411)
     - 427 (421 to 436)
   * - lane 6
     - 1,540
     - 400 (394 to 414)
     - 425 (419 to 433)
   * - lane 7
     - 1,540
     - 392 (385 to 402)
     - 423 (417 to 435)
   * - west
     - 620
     - 410 (399 to 424)
     - 418 (404 to 431)
   * - centre
     - 1,215
     - 412 (401 to 425)
     - 428 (410 to 434)
   * - east
     - 2,635
     - 413 (405 to 423)
     - 414 (403 to 425)
   * - basis
     - 194
     - 409 (405 to 412)
     - 426 (424 to 429)
   * - drift
     - 734
     - 409 (402 to 414)
     - 440 (432 to 445)

The skew check on the trunk's layout::

    late: skew 41.8 ps, from 403.0 ps at u_egress.read_pointer[1]$_DFFE_PP_/CLK to 444.8 ps at u_drift.c4b_tag[0]$_DFFE_PP_/CLK, macros 415.1 to 436.3 ps
    SKEW PASS: clk_core skew 41.8 ps over 17678 registers and 56 macro clock pins, slow corner, limit 60 ps

The power check on both layouts::

    POWER RATIO PASS: idle 2.806 mW (leakage 0.234) over 1852 ns, full load 54.471 mW (leakage 0.175) over 7587 ns, ratio 5.2% (limit 15%), standard cells at TT
    POWER RATIO PASS: idle 4.310 mW (leakage 0.170) over 1852 ns, full load 60.965 mW (leakage 0.132) over 7587 ns, ratio 7.1% (limit 15%), standard cells at TT

The trunk does what it is meant to do. Its ungated part draws a fifth of what the tree from the
port spends above the gates, and no lane draws more than 2.2 uW when idle in either layout. The loss
lies in the always-enabled branches. Fanned out from the middle of the band as trees of their own,
the west, centre and east branches take 321 buffers against 225, and in the idle window they
draw 1.9 mW more, against 0.29 mW saved in the trunk. At full load the standard cells draw
6.5 mW more. The longer branches below the gates also leave less common path between branches.
The worst setup path (u_dist.data[1][131] to a lane 7 register) has 19.6 ps of reconvergence
credit and misses by 1.3 ps, and hold misses by 6.2 ps at the slow corner on s_axis_tdata[86], whose ingress register
is clocked 73 ps after the mean arrival that the port budgets count from.

An earlier version of the script gave the 63 fine-grain gates spread over 50 um trees of their
own and moved none. It reached 31.3 ps of skew at SS, but a 7.4 % idle ratio and -16.1 ps of
setup after extraction. The same version with chains of BUFx2_ASAP7_75t_L in place of the R
cells gave -19.1 ps.

Recommendation
--------------

We keep the tree from the port (flow/cts.tcl). It meets timing after extraction with 18 ps of
setup and 10 ps of hold in hand, where the trunk misses both. It has the lower idle ratio (5.2
against 7.1 %) and full-load power, the same skew at SS and less at FF. The trunk saves power only
above the gates, and that saving is smaller than what the separate trees of the always-enabled
branches add. The lane gates already stop their whole subtrees in both structures. Section
"Clock structure" of the DCU implementation plan and specification would then describe the tree
as built.

Not checked
-----------

* No sign-off item was run on the trunk's layout. The figures above come from the flow's reports,
  the skew check, the power check and scripts run by hand on the final DEF and SPEF.
* DRC, LVS, equivalence and the scan flush were not run on it. The router reported no violations.
* The trunk's layout was not repaired for the -1.3 ps setup and -6.2 ps hold misses.
* Power was taken at TT only, as the power check does.
