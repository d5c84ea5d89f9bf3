Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Times are at the slow corner for setup and the fast corner for
hold, with the derates and uncertainties of the specification. WNS and hold
are worst slacks, TNS is the total negative setup slack, overflow is the
global router's count of tracks over the adjusted capacity, and DRC is the
router's count after detailed routing. Area is standard-cell area without
taps, fill and memories. The records beside this file give the failing
lines, the diagnosis and the fix of each run that changed the design or the
flow.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and scripts
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - first RTL, units incomplete
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 48,720 cells
     - (replaced by synth-2)
   * - place-1
     - RTL of commit 2441151
     - placement, ideal clocks
     - +19.6
     - 0
     - 
     - 
     - 
     - 10,645
     - flow_timing.rst
   * - route-1
     - commit b1f7e37
     - detailed routing
     - +13.0
     - 0
     - +10.1
     - 
     - 614
     - 
     - route_drc.rst
   * - final-1
     - commit 6d45b89
     - extraction, GDS
     - +15.7
     - 0
     - +10.9
     - 72 on 69 edges
     - 0
     - 11,135
     - flow_timing.rst
   * - signoff-1
     - layout of final-1, configuration of commit 6f2c1f3
     - full sign-off
     - +20.4
     - 0
     - +6.5
     - 
     - 0
     - 11,135
     - signoff_1.rst
   * - final-2
     - RTL of commit 6f2c1f3, outline of commit 5e3e67d
     - extraction, GDS
     - +18.5
     - 0
     - +10.5
     - 248 on 243 edges
     - 0
     - 11,161
     - signoff_2.rst
   * - signoff-2
     - layout of final-2, bench of commit 32d6e8d
     - full sign-off, SIGNOFF PASS
     - +34.8
     - 0
     - +7.2
     - 
     - 0
     - 11,161
     - signoff_2.rst
   * - synth-2
     - frozen RTL with the lane-count check, commit 12741c5
     - synthesis at 8 and 4 lanes
     - 
     - 
     - 
     - 
     - 
     - 8,413 (52,700 cells); 4 lanes 8,252 (51,761 cells)
     - synth_cells.rst
   * - kit-1
     - layout of final-2 at the updated kit's RC, unrepaired
     - timing, both modes, three corners
     - +27.6
     - 0
     - +6.9
     - 
     - 
     - 
     - kit_trial.rst
   * - cong-1 to cong-10
     - floorplan, placement and global-route settings
     - detailed routing
     - +4.4 to +35.7 (global route)
     - 0
     - 
     - 8 to 176
     - 0
     - 
     - congestion.rst
   * - cong-11
     - input and output stages at the strip's ends, reserve 0.10 on M4 to M7
     - detailed routing
     - +6.2 (global route)
     - 0
     - 
     - 0
     - 0
     - 
     - congestion.rst
   * - cong-12 to cong-20
     - placement changes at the tables and the configuration unit, reserve
       by layer, seeds of global placement
     - detailed routing
     - +0.4 to +53.6
     - 0
     - +2.2 to +12.6
     - 0 to 130
     - 0
     - 
     - congestion.rst
   * - cong-16
     - placement of final-3, reserve 0.25 on every layer but M6 (0.10)
     - extraction
     - +53.6
     - 0
     - +9.4
     - 0
     - 0
     - 
     - congestion.rst
   * - clock-1
     - trunk with the gates at its taps, placement of final-2
     - extraction
     - -1.3
     - 
     - -6.2
     - 
     - 0
     - 
     - clock_structure.rst
   * - verilator-1
     - routed netlist of final-2 in Verilator with the kit's cell models
     - gate simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - verilator_gatesim.rst
   * - final-3
     - RTL of commit 12741c5, scripts of commit 253ae06
     - extraction, GDS
     - +36.6
     - 0
     - +12.6
     - 1 on 1 edge
     - 0
     - 10,911
     - congestion.rst
   * - signoff-3
     - layout of final-3
     - full sign-off, SIGNOFF PASS
     - +40.3
     - 0
     - +5.7
     - 
     - 0
     - 10,911
     - signoff_3.rst
   * - kit-2, eco-1
     - layout of final-3 at the updated RC; ECO of commit 253ae06
     - timing by class; ECO to GDS
     - +35.4 unrepaired, +31.2 after
     - 0
     - +8.9, +15.2
     - none reported
     - 0
     - 10,918
     - eco.rst
   * - signoff-eco-1
     - layout of eco-1, updated extraction rules
     - full sign-off, SIGNOFF PASS
     - +31.0
     - 0
     - +15.2
     - 
     - 0
     - 10,918
     - signoff_3.rst
   * - signoff-3-release, signoff-eco-1-release
     - layouts of final-3 and eco-1, commit 647c1bb
     - release sign-off of both, SIGNOFF PASS
     - +40.3, +31.0
     - 0
     - +5.7, +15.2
     - 
     - 0
     - 10,911, 10,918
     - signoff_3.rst
   * - scan-en-1
     - layout of final-3, scan_en timed in shift mode
     - timing by mode and corner, OpenRCX
     - -1,654 (crossing bound), then +500 (shift)
     - 
     - -10.2 (shift FF)
     - 
     - 
     - 
     - scan_enable.rst
   * - rel-1 to rel-5
     - release flow, reserve by layer, setup margin on global routes
     - extraction
     - +40.8 to +54.6
     - 0
     - +5.6 to +8.8
     - 0 to 1 on 1 edge
     - 0
     - 
     - congestion.rst
   * - final-4
     - commit a480221, clean checkout, empty build folder
     - extraction (OpenRCX), timing, GDS
     - +51.7
     - 0
     - +7.4
     - 0
     - 0
     - 10,905
     - extraction.rst
   * - eco-2
     - ECO of commit a480221 on final-4
     - timing at the updated RC; no cell changed
     - +42.9
     - 0
     - +9.0
     - 
     - 0
     - 10,905
     - eco.rst
   * - eco-trial-2
     - eco-2 with a 20 ps hold margin
     - ECO to extraction
     - +32.6
     - 0
     - +20.0
     - 
     - 0
     - 
     - eco.rst
   * - signoff-4-record, signoff-eco-2-record
     - layouts of final-4 and eco-2, --record
     - full sign-off: frozen FAIL (skew fault), ECO FAIL (frozen check, goals, skew fault)
     - +51.7, +48.3
     - 0
     - +7.6, +8.6
     - 
     - 0
     - 10,905
     - signoff_4.rst
   * - signoff-4, signoff-eco-2
     - layouts of final-4 and eco-2, commit 33dd545, --release
     - release sign-off: frozen SIGNOFF PASS (31 checks); ECO 30 checks passed, frozen check and two goals open as tool rows
     - +51.7, +48.3
     - 0
     - +7.6, +8.6
     - 
     - 0
     - 10,905
     - signoff_4.rst
   * - compare-0
     - layout and sign-off script of eco-2; scripts of commit 80ca44b
     - path reports in the flow's session (both readings of gates whose inputs carry one signal) and in the sign-off's reading
     - +42.86 flow, +54.73 sign-off (addr_in[6])
     - 
     - +98.33 flow, +127.36 sign-off (s5_stats[34])
     - 
     - 
     - 
     - extraction.rst
   * - so-odb-1
     - ECO configuration naming the databases (.odb), signoff 1.6d
     - ``--only frozen``: stopped, "incompatible database schema revision 0.139 > 0.129"
     - 
     - 
     - 
     - 
     - 
     - 
     - eco.rst
   * - so-frozen-1
     - layout of eco-3 built from commit 80ca44b's flow, DEF as before
     - ``--only frozen``: PASS, 6 of 6 items, cells_added 11, cells_moved 0, cells_removed 0
     - 
     - 
     - 
     - 
     - 
     - 
     - eco.rst
   * - xtalk-0
     - frozen layout at the updated RC, in_data[7] at FF, coupling once and left out
     - path reports
     - 
     - 
     - +32.9, -5.8
     - 
     - 
     - 
     - crosstalk.rst
   * - final-5
     - commit f6d94a6, clean checkout, empty build folder; the layout of final-4 byte for byte
     - extraction (OpenRCX), timing, GDS
     - +51.7
     - 0
     - +7.4
     - 0
     - 0
     - 10,905
     - extraction.rst
   * - eco-3
     - ECO of commit f6d94a6 on final-5
     - timing at the updated RC, crosstalk bound's hold reading; 11 delay cells added, 22 nets routed again
     - +48.3
     - 0
     - +9.0
     - 
     - 0
     - 10,905
     - eco.rst
   * - xtalk-1, xtalk-1-path
     - final-5 and eco-3, ``make crosstalk``; the worst path with coupling once and twice
     - crosstalk bound
     - -85.5 (frozen), -137.8 (ECO) under the bound
     - 
     - -6.6 (frozen), +0.45 (ECO) under the bound
     - 
     - 
     - 
     - crosstalk.rst
   * - compare-1
     - final-5 and eco-3 against signoff-5-record and signoff-eco-3-record, ``make path-compare``
     - path reports, both readings and the sign-off's
     - register endpoints within 0.52
     - 
     - 
     - 
     - 
     - 
     - extraction.rst
   * - signoff-5-record, signoff-eco-3-record
     - layouts of final-5 and eco-3, --record
     - full sign-off: SIGNOFF PASS, 30 and 31 checks
     - +51.7, +48.3
     - 0
     - +7.6, +8.6
     - 
     - 0
     - 10,905
     - signoff_5.rst
   * - signoff-5, signoff-eco-3
     - layouts of final-5 and eco-3, commit e360a77, --release
     - release sign-off of both: SIGNOFF PASS, 31 and 32 checks, 7 of 7 faults and 21 of 21 recorded figures each
     - +51.7, +48.3
     - 0
     - +7.6, +8.6
     - 
     - 0
     - 10,905
     - signoff_5.rst
   * - power-1
     - final-5, eco-3 and final-6, ``make power-branches``
     - power by clock branch at TT, idle and full load
     - 
     - 
     - 
     - 
     - 
     - 
     - idle_gating.rst
   * - final-6
     - RTL of commit cf3f3cd (clock gating in idle), flow of commit 9eab857
     - extraction, timing, GDS; idle power 0.722 mW
     - +34.5
     - 0
     - +1.4
     - 
     - 0
     - 10,946
     - idle_gating.rst
   * - eco-4
     - ECO of commit 9eab857 on final-6
     - timing at the updated RC; 51 cells added, 1 moved by the hold repair
     - +17.4
     - 0
     - +6.3
     - 
     - 0
     - 10,949
     - idle_gating.rst
   * - signoff-6-record, signoff-eco-4-record
     - layouts of final-6 and eco-4, --record
     - full sign-off: SIGNOFF FAIL on port_buffers (rst_tel_n bare), and on cells_moved 1 in the ECO
     - +34.5, +17.5
     - 0
     - +0.5, +8.3
     - 
     - 0
     - 10,946
     - idle_gating.rst
   * - final-7
     - commit 4fb9bdd: port nets held; the release 2.0 layout
     - extraction, timing, GDS; idle power 0.733 mW
     - +45.4
     - 0
     - +9.0
     - 2 tracks, no edge short
     - 0
     - 11,014
     - idle_gating.rst
   * - eco-5
     - ECO of commit 4fb9bdd on final-7, no cell moved
     - timing at the updated RC, crosstalk bound's hold reading; 8 delay cells added
     - +38.6
     - 0
     - +10.7
     - 
     - 0
     - 11,014
     - idle_gating.rst
   * - lockstep-1, gate-idle-1
     - RTL of commit cf3f3cd beside release 1.2's, ``make lockstep`` and ``make gate-idle``
     - 19 of 19 runs with every port equal at every edge; no branch clock edge in the idle window
     - 
     - 
     - 
     - 
     - 
     - 
     - idle_gating.rst
   * - signoff-7-record, signoff-eco-5-record
     - layouts of final-7 and eco-5, --record
     - full sign-off: SIGNOFF PASS, 30 and 31 checks
     - +45.0, +38.6
     - 0
     - +8.6, +11.1
     - 
     - 0
     - 11,014
     - idle_gating.rst
   * - agree-2
     - final-7 and eco-5 against signoff-7-record and signoff-eco-5-record, ``make agreement``
     - fails: register endpoints 2.22 and 2.21 ps apart, the ECO's worst FF setup 3.89 ps (limit 2 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - idle_gating.rst
   * - xtalk-2
     - final-7 and eco-5, ``make crosstalk``
     - crosstalk bound
     - -105.9 (frozen), -148.0 (ECO) under the bound
     - 
     - -5.8 (frozen), +0.24 (ECO) under the bound
     - 
     - 
     - 
     - crosstalk.rst
   * - signoff-7, signoff-eco-5
     - layouts of final-7 and eco-5, clean checkout of commit 0db0ce4, empty build folder, --release
     - release sign-off of both: SIGNOFF PASS, 31 and 32 checks, 7 of 7 faults and 21 of 21 recorded figures each
     - +45.0, +38.6
     - 0
     - +8.6, +11.1
     - 
     - 0
     - 11,014
     - idle_gating.rst
   * - spares-1
     - scripts as before commit 4d05323: spares, spare flops free in repair
     - extraction, timing
     - +32.1
     - 0
     - +3.2
     - 
     - 0
     - 
     - spares.rst
   * - spares-2
     - spare flops held by dont_touch
     - extraction, timing: hold misses on three input-port paths
     - +14.5
     - 0
     - -1.6
     - 
     - 0
     - 
     - spares.rst
   * - spares-3
     - hold pads on the routed extraction
     - extraction, timing
     - +14.5
     - 0
     - +5.1
     - 
     - 0
     - 
     - spares.rst
   * - spares-4
     - spare flop clocks of the review; setup repair on the routed extraction
     - extraction, timing; the routed layout had -6.6 ps before the last stage
     - +38.4
     - 0
     - +6.2
     - 
     - 0
     - 
     - spares.rst
   * - final-8
     - commit 3a91a39: 483 spares; the release 2.1 frozen layout
     - extraction, timing, GDS
     - +38.4
     - 0
     - +6.2
     - 
     - 0
     - 10,977
     - spares.rst
   * - eco-6
     - kit-update ECO of commit 3a91a39 on final-8, no cell moved
     - timing at the updated RC, crosstalk bound's hold reading; 5 delay cells added
     - +13.1
     - 0
     - +7.5
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - reset-1
     - reset-entry ECO of commit 3a91a39 on eco-6, metal only
     - 3 spares taken, 8 nets routed again, 0 cells changed; new path +329.7 ps (SS) and +137.4 ps (FF hold)
     - +13.1
     - 0
     - +6.6
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - reset-entry-1, lockstep-reset-1
     - RTL of commit 3a91a39, patched copy beside the frozen RTL and release 2.0's
     - the bench fails on the frozen RTL and passes on the patched copy at 3 seeds; 19 of 19 vector sets equal to release 2.0 but one allowed cycle
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_eco.rst
   * - signoff-8-record, signoff-eco-6-record, signoff-reset-1-record
     - layouts of final-8, eco-6 and reset-1, --record with the checks that give the recorded figures
     - size, placement, bench, slack, power, routing, constrained, clocks, sdc, exceptions passed (and frozen for reset-1); 19 figures each written
     - +38.7, +13.4, +13.4
     - 0
     - +6.3, +7.5, +7.0
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - signoff-8, signoff-eco-6
     - layouts of final-8 and eco-6, clean checkout of commit a97eba2, empty build folder, --release
     - release sign-off: SIGNOFF PASS, 31 and 32 checks, 8 of 8 and 7 of 7 faults, 21 of 21 recorded figures each
     - +38.7, +13.4
     - 0
     - +6.3, +7.5
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - signoff-reset-1
     - layout of reset-1 in the same release run
     - SIGNOFF FAIL on one item: the fault revert_reset_entry named the bench check, which runs no extra bench at a release
     - +13.4
     - 0
     - +7.0
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - signoff-reset-2
     - the same build, configuration of commit cd38423 (the fault runs make reset-entry-run), --release
     - release sign-off: SIGNOFF PASS, 32 checks, frozen check 6 of 6 (0 cells added, removed, moved or resized, 9 nets rerouted), 8 of 8 faults, 21 of 21 recorded figures
     - +13.4
     - 0
     - +7.0
     - 
     - 0
     - 10,977
     - reset_eco.rst
   * - agree-3, xtalk-3
     - final-8, eco-6 and reset-1, make agreement and make crosstalk
     - agreement misses 2 ps on both ECO layouts (4.40 and 4.78 ps, sb_error at FF; 2.86 ps at a ce_in); crosstalk bound
     - -140.7 (frozen), -184.9 (ECOs) under the bound
     - 
     - -6.42 (frozen), +0.53 (ECOs) under the bound
     - 
     - 
     - 
     - crosstalk.rst
   * - reset-entry-2
     - eco-6 and reset-1 netlists, make reset-entry-netlist
     - the bench fails on the kit-update ECO netlist and passes on the hand-off's at seeds 1, 2 and 3
     - 
     - 
     - 
     - 
     - 
     - 
     - reset_eco.rst
   * - grade-trial-1
     - release 2.1 RTL with the reset-entry patch, 666.6 ps, updated kit, release 2.1 flow, 8 threads
     - tree stage
     - -717.0
     - 
     - 
     - 
     - 
     - 
     - grade_trial.rst
   * - grade-trial-2
     - grade-trial-1 with the shift-mode hold repair allowed to take setup
     - final, extracted
     - +1.33
     - 0
     - +3.75
     - 6 tracks
     - 0
     - 69,922 cells, 25.3% SLVT
     - grade_trial.rst
   * - grade-trial-3
     - no skew on purpose in the tree builder
     - final
     - +1.33
     - 0
     - +3.75
     - 
     - 0
     - 
     - grade_trial.rst
   * - grade-trial-4
     - no skew bound
     - final
     - +17.61
     - 0
     - +5.35
     - 
     - 0
     - 
     - grade_trial.rst
   * - grade-trial-5
     - tree kept as built
     - final
     - +20.14
     - 0
     - +4.88
     - 
     - 0
     - 69,788 cells, 25.2% SLVT
     - grade_trial.rst
   * - grade-trial-6
     - tree kept, gate cloning
     - final
     - +19.95
     - 0
     - +5.53
     - 
     - 0
     - 70,531 cells, 24.2% SLVT
     - grade_trial.rst
   * - grade-1
     - grade flow, 4 threads: cloning, double spacing on read data nets
     - final
     - +12.25
     - 0
     - +4.07
     - 18 tracks
     - 0
     - 
     - grade_trial.rst
   * - grade-2
     - and on the configuration broadcast
     - final
     - +6.61
     - 0
     - +4.85
     - 89 tracks
     - 0
     - 
     - grade_trial.rst
   * - grade-3
     - unit gates held out of cloning, slew repair after hold
     - final
     - +15.19
     - 0
     - +5.53
     - 70 tracks
     - 0
     - 71,719 cells, 26.1% SLVT
     - grade_trial.rst, grade.rst
   * - grade-3, rules off
     - grade-3 with ROUTE_RULES=0
     - final
     - +19.92
     - 0
     - +6.27
     - 
     - 0
     - 
     - grade.rst
   * - grade-4
     - cloning of the bus pipes' gates only
     - final
     - -3.81
     - -10.28
     - +9.25
     - 
     - 
     - 
     - grade_trial.rst
   * - grade-5
     - no cloning, unit gates held
     - final
     - +24.28
     - 0
     - +5.72
     - 
     - 
     - 69,658 cells, 27.1% SLVT
     - grade_trial.rst
   * - grade-6
     - no cloning, nothing held
     - final
     - -38.60
     - -392.53
     - +4.00
     - 
     - 
     - 69,334 cells, 25.7% SLVT
     - grade_trial.rst
   * - grade-7
     - grade-6 with lane groups in the distribution stage (RTL)
     - final
     - +9.49
     - 0
     - +4.34
     - 
     - 
     - 69,301 cells, 25.7% SLVT
     - grade_trial.rst
   * - grade-8
     - grade-7 with the output queue formed for both values of m_axis_tready (RTL)
     - final
     - +14.47
     - 0
     - +5.35
     - 
     - 0
     - 70,408 cells, 26.4% SLVT
     - grade_trial.rst
   * - grade-9
     - grade-8 with power recovery
     - final
     - +19.26
     - 0
     - +6.06
     - 
     - 
     - 70,407 cells
     - grade_trial.rst
   * - grade-10
     - grade-8 with the south pins' shapes set in the floorplan
     - final
     - -97.19
     - -170.92
     - -0.85
     - 
     - 
     - 
     - grade_trial.rst
   * - grade-11
     - grade-10 with the shift-mode hold buffers taken out where they cost func setup
     - final
     - +21.39
     - 0
     - -0.70
     - 
     - 
     - 
     - grade_trial.rst
   * - grade-12
     - grade-8 with the south pins' shapes set in the last stage: the grade's layout
     - final
     - +14.47
     - 0
     - +5.35
     - 
     - 0
     - 70,408 cells, 26.4% SLVT
     - grade.rst
   * - r21-rebuild
     - clean checkout of cd38423, make layout eco reset-eco
     - three layouts of release 2.1, byte for byte as its release run
     - 
     - 
     - 
     - 
     - 
     - 
     - README (section Grades)
   * - signoff-30-record
     - grade-12's layout, --record (bench, size, placement, routing, power, slack, sdc, exceptions, constrained, clocks)
     - 10 groups passed; 19 figures recorded
     - +14.58
     - 0
     - +4.73
     - 
     - 
     - 70,408 cells
     - grade.rst
   * - signoff-30
     - clean checkout of commit 10f2f30, empty build folder, make signoff SIGNOFF_ARGS="--release"
     - SIGNOFF PASS, 31 checks, 11 of 11 faults, 21 of 21 recorded figures; layout byte for byte grade-12
     - +14.58
     - 0
     - +4.73
     - 
     - 0
     - 70,408 cells, 26.4% SLVT; IR 2.55%
     - README (section Status)
   * - grade-31a
     - release 3.1 flow, GRADE=1500, first rule for the crosstalk-bound hold pads
     - final, extracted
     - -3.81
     - -5.27
     - +26.96
     - 
     - 0
     - 
     - two_grades.rst
   * - grade-31
     - GRADE=1500, pads sized by their SS cost (commit d094380)
     - final, extracted; 37 pads, 11 bound endpoints left
     - +12.85
     - 0
     - +5.29
     - 
     - 0
     - 70,444 cells, 26.4% SLVT
     - two_grades.rst
   * - frozen-31
     - GRADE=1350 on the installed kit (commit d094380)
     - final, extracted; 29 bound pads
     - +21.38
     - 0
     - +8.08
     - 
     - 0
     - 68,670 cells, 17.8% SLVT
     - two_grades.rst
   * - eco-31a
     - kit-update ECO on frozen-31, default area price
     - ECO; no cell changed, 123 nets left without wires
     - -0.18
     - 
     - +10.53
     - 
     - 
     - 
     - two_grades.rst
   * - eco-31b
     - the ECO with period priced higher
     - ECO FAIL: 29 widened cells moved
     - 
     - 
     - 
     - 
     - 
     - 
     - two_grades.rst
   * - eco-31
     - the ECO with buffers and Vt swaps only (commit 00c0d52)
     - ECO; 5 Vt swaps, 0 moved, 0 removed, 16 nets routed again
     - +12.26
     - 0
     - +10.53
     - 
     - 0
     - 68,670 cells, 17.8% SLVT
     - two_grades.rst
   * - ptrial
     - power recovery on grade-31's routed layout, setup margins 20 and 0 ps
     - no cell changed
     - +12.83
     - 
     - +5.92
     - 
     - 
     - 
     - two_grades.rst
   * - signoff-31-record
     - frozen-31, --record (bench, size, placement, routing, power, slack, sdc, exceptions, constrained, goals)
     - 10 groups passed; 19 figures recorded
     - +21.47
     - 0
     - +7.36
     - 
     - 
     - 68,670 cells
     - two_grades.rst
   * - signoff-31-eco-record
     - eco-31, --record, the same groups and frozen
     - 11 groups passed, frozen 7 of 7; 19 figures recorded
     - +12.43
     - 0
     - +10.91
     - 
     - 
     - 68,670 cells
     - two_grades.rst
   * - signoff-31-1500-record
     - grade-31, --record, the same groups as frozen-31's
     - 10 groups passed; 19 figures recorded
     - +12.98
     - 0
     - +5.95
     - 
     - 
     - 70,444 cells
     - two_grades.rst
   * - release-31a
     - clean checkout of d54e572, make signoff --release
     - stopped: the stage timing ran before the layout under make -j 2
     - 
     - 
     - 
     - 
     - 
     - 
     - README (section Status)
   * - release-31b
     - clean checkout of 85756e4, make signoff --release, with a CI run beside it
     - stopped: the system ended two tools of the sign-offs for memory
     - 
     - 
     - 
     - 
     - 
     - 
     - README (section Status)
   * - signoff-31
     - clean checkout of 85756e4, make signoff --release, frozen-31
     - SIGNOFF PASS, 30 checks, 11 of 11 faults, 21 of 21 figures; layout byte for byte frozen-31
     - +21.47
     - 0
     - +7.36
     - 
     - 0
     - 68,670 cells; IR 2.32%
     - README (section Status)
   * - signoff-31-eco
     - the same run, eco-31
     - SIGNOFF PASS, 32 checks, frozen 7 of 7, 9 of 9 faults, 21 of 21 figures
     - +12.43
     - 0
     - +10.91
     - 
     - 0
     - 68,670 cells; IR 2.32%
     - README (section Status)
   * - signoff-31-1500
     - the same run, grade-31
     - SIGNOFF FAIL: faults 10 of 11 (clock_gates_open's check fails on the clean layout, full-load miss); 30 checks passed
     - +12.98
     - 0
     - +5.95
     - 
     - 0
     - 70,444 cells; IR 2.55%
     - README (section Status)
   * - grade-31r
     - release 3.1 (51661c7), rebuilt on this machine
     - final, timing
     - +12.85
     - 0
     - +5.29
     - 
     - 
     - 70,444 cells, 26.4% SLVT, full load 61.74 mW
     - stream_ports.rst
   * - frozen-32a
     - 31c27b3: the stop flag and the start marker mended
     - final, timing
     - +31.70
     - 0
     - +4.04
     - 
     - 
     - 69,671 cells, 21.4% SLVT
     - stream_ports.rst
   * - eco-32a
     - the kit-update ECO on frozen-32a
     - no cell changed
     - +26.41
     - 0
     - +7.09
     - 
     - 
     - 69,671 cells
     - stream_ports.rst
   * - grade-32a
     - 31c27b3
     - final, timing
     - +21.36
     - 0
     - +10.48
     - 
     - 
     - 70,994 cells, 32.3% SLVT, full load 64.26 mW
     - stream_ports.rst
   * - grade-32c
     - the restart select by row class alone (not committed)
     - final, timing
     - +14.33
     - 0
     - +4.50
     - 
     - 
     - 72,324 cells, 29.2% SLVT
     - stream_ports.rst
   * - grade-32d
     - 60af0f8: the refill started from a register
     - final, timing
     - +19.84
     - 0
     - +6.88
     - 
     - 
     - 72,166 cells, 30.8% SLVT
     - stream_ports.rst
   * - frozen-32
     - 60af0f8 and d623665 (the same layout)
     - final, timing
     - +46.63
     - 0
     - +8.05
     - 
     - 0
     - 69,534 cells, 18.8% SLVT, full load 53.83 mW
     - stream_ports.rst
   * - eco-32
     - the kit-update ECO on frozen-32
     - no cell changed
     - +33.04
     - 0
     - +9.43
     - 
     - 
     - 69,534 cells, full load 54.86 mW
     - stream_ports.rst
   * - grade-32
     - d623665: SLVT swapped back to LVT down to 25% in the route stage
     - final, timing
     - +24.24
     - 0
     - +4.56
     - 
     - 0
     - 72,176 cells, 25.0% SLVT, full load 63.66 mW
     - stream_ports.rst
   * - signoff-32a
     - frozen-32, --release
     - SIGNOFF FAIL on the record alone (figures moved); 29 checks passed
     - +46.64
     - 0
     - +7.93
     - 
     - 0
     - 69,534 cells; IR 2.32%
     - stream_ports.rst
   * - signoff-32a-1500
     - grade-32, --release
     - SIGNOFF FAIL: faults (clock_gates_open on the listed full-load miss) and the record; 29 checks passed
     - +24.47
     - 0
     - +5.81
     - 
     - 0
     - 72,176 cells; IR 2.56%
     - stream_ports.rst
   * - signoff-32-record, signoff-32-1500-record, signoff-32-eco-record
     - the three layouts, --record (bench, size, placement, routing, power, slack, sdc, exceptions, constrained, goals)
     - figures recorded; the ECO's frozen check and its goals stop (ECO layout equal to the frozen one)
     - +46.64, +24.47, +33.04
     - 0
     - +7.93, +5.81, +9.19
     - 
     - 
     - 
     - stream_ports.rst
   * - ci-32a
     - CI at 04b8e3b in a fresh clone, beside signoff-32
     - 30 of 31 steps; ci-layout of the 1.5 GHz grade lost a routing-check process to the system's memory limit
     - 
     - 
     - 
     - 
     - 
     - 
     - README (section Status)
   * - signoff-32
     - frozen-32, --release, on the renewed record
     - SIGNOFF PASS, 30 checks, 12 of 12 faults, 21 of 21 figures
     - +46.64
     - 0
     - +7.93
     - 
     - 0
     - 69,534 cells; IR 2.32%
     - README (section Status)
   * - ci-layout-1500
     - the 1.5 GHz grade's CI step alone, at 04b8e3b, beside signoff-32-eco
     - SIGNOFF PARTIAL, 8 of 8 groups passed
     - +24.47
     - 0
     - +5.81
     - 
     - 
     - 
     - README (section Status)
   * - signoff-32-eco
     - eco-32, --release, on the renewed record
     - SIGNOFF FAIL: the frozen check and its goals stop on a layout equal to the frozen one; 30 checks passed, 9 of 9 faults, 21 of 21 figures
     - +33.04
     - 0
     - +9.19
     - 
     - 0
     - 69,534 cells; IR 2.32%
     - README (section Status)
   * - grade-33a, frozen-33a
     - the arming at a marker, a select on both multiplier operands
     - route stage (stopped)
     - -128.6 (global routes)
     - 
     - 
     - 
     - 
     - 76,278 and 74,459 cells
     - restart_arming.rst
   * - grade-33b, frozen-33b
     - a select on the coefficient operand only
     - extraction and timing
     - +6.10, +34.87
     - 0
     - +14.38, +6.64
     - 
     - not kept
     - 75,636 and 70,905 cells; 64.995 mW
     - restart_arming.rst
   * - grade-33c, frozen-33c
     - the kept word loaded into the product stage's input register
     - extraction and timing
     - +22.63, +34.00
     - 0
     - +13.57, +6.35
     - 
     - 0
     - 73,725 and 71,576 cells; 64.594 mW
     - restart_arming.rst
   * - grade-33d
     - 33c and the drive recovery
     - extraction and timing
     - +12.76
     - 0
     - +13.35
     - 
     - 0
     - 64.253 mW
     - restart_arming.rst
   * - grade-33e
     - 33d and double spacing on every clock net
     - extraction and timing
     - +15.80
     - 0
     - +4.56
     - 
     - 0
     - 64.005 mW, skew 25.2 ps
     - restart_arming.rst
   * - grade-33f, frozen-33f
     - 33d's flow, the restart beat's offsets through the head register
     - extraction and timing
     - +2.30, +32.08
     - 0
     - +9.21, +5.74
     - 
     - not kept
     - 72,297 and 70,365 cells; 62.507 mW
     - restart_arming.rst
   * - grade-33g, frozen-33g
     - 33f, the basis unit's clock by request, the clock spacing
     - extraction and timing
     - -251.67, +20.65
     - -454.60
     - +4.24, +3.88
     - 
     - not kept
     - 
     - restart_arming.rst
   * - grade-33h, frozen-33h
     - 33g without the clock spacing
     - extraction and timing
     - -112.62, +21.93
     - -208.94
     - +5.85, +5.45
     - 
     - not kept
     - crosstalk bound hold -0.61 ps (frozen)
     - restart_arming.rst
   * - grade-33j, frozen-33j
     - the port paths held out of the repairs before extraction
     - extraction and timing
     - +16.54, +29.02
     - 0
     - -1.28, +3.49
     - 
     - not kept
     - 
     - restart_arming.rst
   * - grade-33k
     - 33j, the layout tool's hold repair on the port nets in the last stage
     - extraction and timing
     - -16.59, -10.95
     - -16.59, -24.34
     - +7.50, +12.03
     - 
     - not kept
     - 
     - restart_arming.rst
   * - grade-33l, grade-33m
     - sized port pads (33l), and the driver one Vt slower (33m)
     - extraction and timing
     - +16.54, +17.14
     - 0
     - -0.80, -0.38
     - 
     - not kept
     - 
     - restart_arming.rst
   * - grade-33, frozen-33, eco-33
     - grade-33n: cells before port endpoints that miss hold in RVT; the ECO on frozen-33
     - extraction and timing
     - +17.14, +29.02, +18.72
     - 0
     - +1.52, +6.32, +8.10
     - 
     - 0
     - 71,511 and 70,638 cells; 61.650 mW
     - restart_arming.rst
   * - signoff-33-record, signoff-33-1500-record, signoff-33-eco-record
     - the three layouts, --record (bench, size, placement, routing, power, slack, sdc, exceptions, constrained, goals)
     - figures recorded; the ECO's frozen check and its goals stop
     - +29.18, +16.32, +18.89
     - 0
     - +5.93, +1.77, +7.99
     - 
     - 
     - 
     - restart_arming.rst
   * - make-signoff-33
     - make signoff --release on a clean checkout of 1d4615b
     - layouts byte for byte, own checks 39 of 40; sign-off streams stopped (views not renewed)
     - 
     - 
     - 
     - 
     - 
     - 
     - restart_arming.rst
   * - signoff-33
     - frozen-33 at 340b122, --release
     - SIGNOFF PASS, 29 checks, 12 of 12 faults, 21 of 21 figures
     - +29.18
     - 0
     - +5.93
     - 
     - 0
     - 70,638 cells; IR 2.31%
     - README (section Status)
   * - signoff-33-eco
     - eco-33 at 340b122, --release
     - SIGNOFF FAIL: the frozen check and its goals stop on a layout equal to the frozen one; 29 checks passed, 9 of 9 faults
     - +18.89
     - 0
     - +7.99
     - 
     - 0
     - 70,638 cells; IR 2.32%
     - README (section Status)
   * - signoff-33-1500
     - grade-33 at 340b122, --release
     - SIGNOFF FAIL: faults (clock_gates_open on the listed full-load miss); 29 checks passed
     - +16.32
     - 0
     - +1.77
     - 
     - 0
     - 71,511 cells; IR 2.56%
     - README (section Status)
   * - grade-34a
     - grade-33's placement and tree, double spacing on every clock net in the route stage
     - extraction and timing
     - +15.79
     - 0
     - +4.37
     - 
     - not kept; bound -130.40 ps
     - 
     - skew_bound.rst
   * - grade-34b, grade-34c
     - 34a, the last stage's sizing under the bound (34b), and a larger delay cell for a bound hold endpoint (34c)
     - extraction and timing
     - +10.82, +11.87
     - 0
     - +4.33, +4.31
     - 
     - not kept; 61.71 mW, route stage +614 delay cells
     - 
     - skew_bound.rst
   * - grade-34d, grade-34e
     - grade-33's route stage with 34c's last stage; 34e keeps the port paths' cells out of the sizing
     - extraction and timing
     - +16.82
     - 0
     - -0.12
     - 
     - not kept; hold at u_ingress.tready
     - 
     - skew_bound.rst
   * - grade-34, eco-34
     - grade-34f: port endpoints under the hold margin get RVT drivers; the ECO's clock balance on frozen-33
     - extraction and timing
     - +16.19, +18.72
     - 0
     - +2.24, +8.54
     - 
     - 0; 71,511 and 70,638 cells; 61.670 mW
     - 
     - skew_bound.rst
   * - signoff-34-eco-record, signoff-34-1500-record
     - eco-34 and grade-34, --record (bench, size, placement, routing, power, slack, sdc, exceptions, constrained, goals; frozen on eco-34)
     - figures recorded, every group passed
     - +18.89, +16.15
     - 0
     - +8.81, +1.92
     - 
     - 
     - 
     - skew_bound.rst
