Hand-off skew and the crosstalk bound at 1.5 GHz
================================================

Release 3.4 changes no RTL. It takes the hand-off's clk_core skew at SS
back under the plan's aim of 35 ps by the kit-update ECO, and the 1.5 GHz
layout's func setup under the crosstalk bound back above release 3.1's
-88.2 ps by its last stage. The frozen layout is release 3.3's (frozen-33,
final.def byte for byte the same). The runs of this record were built at 4
threads on one machine; figures are from make check-skew, make crosstalk
and make check-power unless named otherwise.

Skew on the hand-off layout
---------------------------

eco-33 read 35.4 ps at SS (the early spread; the late spread was 32.5 ps),
against the frozen tree's 31.3 ps at its own rules: the ECO had changed no
cell, and the update's wire capacitance spreads the early arrivals. The
latest early arrivals were the always-on branch's 18 registers (385.7 ps at
u_reset_core.sync1, four BUFx4 and BUFx6f leaves in LVT) and the
distribution unit's data registers (383.4 ps), against 350.3 ps at the
earliest lane register.

The ECO now begins with a clock balance (flow/eco_clock.tcl): the frozen
layout is timed at SS with its extraction at the updated rules, and while
the late or early spread is over 33 ps, the LVT clock buffer or inverter
nearest above the latest clock pin takes its SLVT twin, which keeps
footprint and pins; a swap that does not narrow the spread is taken back.
The ECO applies the swaps in place and routes no net again for them.

.. code-block:: text

   clock balance: clk_core at SS with the updated rules, late spread 32.5 ps, early spread 35.4 ps, target 33.0 ps
   clock balance: clkbuf_leaf_1__2506_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, late 32.5 ps, early 34.9 ps
   clock balance: clkbuf_leaf_2__2506_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, late 32.5 ps, early 34.8 ps
   clock balance: clkbuf_leaf_5__2506_ BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, late 32.5 ps, early 33.4 ps
   clock balance: clkbuf_leaf_0__2506_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, late 32.5 ps, early 33.1 ps
   clock balance: clkbuf_leaf_2_u_dist__0038_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, late 32.5 ps, early 33.0 ps
   clock balance: clkbuf_leaf_1_u_dist__0038_ BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, late 32.5 ps, early 32.6 ps
   CLOCK BALANCE DONE: 6 swaps, late spread 32.5 ps, early spread 32.6 ps at SS

.. list-table::
   :header-rows: 1

   * - make check-skew-eco
     - eco-33 (release 3.3)
     - eco-34
   * - SS, late / early
     - 32.5 / 35.4 ps
     - 32.5 / 32.6 ps
   * - TT, late / early
     - 25.2 / 27.4 ps
     - 25.2 / 24.7 ps
   * - FF, late / early
     - 22.7 / 23.4 ps
     - 22.5 / 21.7 ps
   * - setup / hold, func (flow's timing)
     - +18.72 / +8.10 ps
     - +18.72 / +8.54 ps
   * - crosstalk bound, setup / hold
     - -96.6 / +3.69 ps
     - -96.62 / +3.69 ps
   * - cells changed by the ECO
     - none
     - 6 resized, 0 added, moved or removed, 0 nets routed again

With cells changed, the sign-off's frozen check can judge the ECO again: it
passed 8 of 8 items on eco-34 (signoff-34-eco-record), with the six buffers
listed under frozen.except in signoff/dcu_eco.toml; release 3.3's tool row
for that check is gone.

The crosstalk bound on the 1.5 GHz layout
-----------------------------------------

grade-33 read -103.13 ps for func setup at SS with every coupling
capacitance counted twice, 1,024 endpoints negative. make crosstalk run on
release 3.1's grade-31 database with today's scripts read -88.17 ps and 273
endpoints. The worst paths of both, timed with the coupling once and twice
(a session of each on each database):

.. list-table::
   :header-rows: 1

   * - path
     - launch clock
     - capture clock
     - data
     - slack
   * - grade-31: u_config.access[251] to bank addr_in[3]
     - +16.9 ps
     - +24.5 ps
     - +109.0 ps
     - +12.9 to -88.2 ps
   * - grade-33: u_config.access[175] to bank wd_in[12]
     - +42.0 ps
     - +26.0 ps
     - +111.3 ps
     - +23.9 to -103.1 ps

The data paths lose alike; the clock does not. Counting the coupling twice
moves the clock arrival of each unit's registers (mean, ps):

.. list-table::
   :header-rows: 1

   * - registers
     - grade-31
     - grade-33
   * - lanes (12,760)
     - +30.0
     - +32.7
   * - u_config
     - +18.8
     - +41.9
   * - u_drift
     - +13.7
     - +35.2
   * - u_dist
     - +37.0
     - +50.4

In grade-33 the tree drew the configuration unit's branch through stages of
23 to 30 fF each (clkbuf_leaf_2_clk_core_entry18560 to u_icg_centre to
clkbuf_leaf_15__2493_), where grade-31's stages there had 2 to 9 fF, so the
broadcast from the configuration unit to the memories lost 24 ps more on
the clock than at release 3.1. The other classes are paths with much own
slack and weak drivers on long wires (response_data from the lanes' f2_coef:
+83.94 ps own, -94.71 ps under the bound).

Runs, all of the 1.5 GHz grade from grade-33's placement and tree:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (flow)
     - bound setup / hold
     - full load
   * - grade-34a
     - double spacing from M3 on every clock net in the route stage
     - +15.79 / +4.37
     - -130.40 / -1.66
     - not run
   * - grade-34b
     - 34a, and the last stage sizes cells up on paths under -50 ps with the coupling counted twice
     - +10.82 / +4.33
     - -78.28 / -2.04
     - 61.711 mW
   * - grade-34c
     - 34b, and a bound hold endpoint with no room for a cell gets its delay cell one size larger
     - +11.87 / +4.31
     - -72.50 / +2.05
     - 61.712 mW
   * - grade-34d, grade-34e
     - grade-33's route stage (no clock spacing), 34c's last stage; 34e also keeps the port paths' cells out of the sizing, which changed none of its 93 choices (bound read on 34e, power on 34d)
     - +16.82 / -0.12
     - -81.88 / +1.09
     - 61.670 mW
   * - grade-34
     - 34d, and port endpoints under the hold margin with no room for a cell get their drivers in RVT (grade-34f)
     - +16.19 / +2.24
     - -84.72 / +1.82
     - 61.670 mW

The clock spacing took the broadcast class from -103.13 to -76.30 ps in
grade-34a and the skew at SS to 33.4 ps, but that run's new routes left
u_config.response_data[84] at -130.40 ps behind INVx2 cells on 25 to 31 fF
of wire, and the route stage's hold repair on global routes, whose timing
misreads the spaced clock, inserted 1,272 delay cells against grade-33's
658 (72,154 cells, +0.06 mW over grade-33). The spacing was left out, and
with it the clock side of the cause; the sizing in the last stage
(flow/bound_setup.tcl) takes the paths under -50 ps back on the data side
(grade-34: 93 cells, from -102.54 to -73.70 ps on the route stage's
extraction). grade-34d's last stage moved the always-on branch's leaf 3 ps
later, which took u_ingress.tready from +2.58 ps of hold before the stage
to -0.12 ps after it; the port step now covers endpoints under the margin
that still meet hold.

grade-34 against grade-33:

.. list-table::
   :header-rows: 1

   * - figure
     - grade-33
     - grade-34
   * - setup / hold, sign-off record (signoff-34-1500-record)
     - +16.32 / +1.77 ps
     - +16.15 / +1.92 ps
   * - crosstalk bound, setup
     - -103.13 ps, 1,024 negative
     - -84.72 ps, 964 negative
   * - crosstalk bound, hold
     - +2.31 ps
     - +1.82 ps
   * - clk_core skew SS / TT / FF
     - 38.3 / 29.5 / 25.0 ps
     - 42.0 / 32.1 / 27.2 ps
   * - full load, idle
     - 61.650 mW, 0.774 mW
     - 61.670 mW, 0.775 mW

The worst endpoints under the bound on grade-34::

    setup   -84.72  g_lane[0].u_lane.g_table[0].u_table.u_ram/raddr_in[2]  from u_config.access[83]$_DFFE_PP_/QN
    setup   -66.91  u_icg_east.u_cell/ENA  from u_ingress.tready$_DFF_P_/QN
    setup   -64.31  g_lane[3].u_lane.g_bank[3].u_bank.u_ram/wd_in[5]  from u_config.access[248]$_DFFE_PP_/QN

Given back by grade-34: 3.7 ps of skew at SS (the sizing's reroutes run
beside the west and always-on branches, whose leaves came out some 3 ps
later), 0.02 mW of full load and 0.49 ps of the bound's hold side, which
stays positive.
