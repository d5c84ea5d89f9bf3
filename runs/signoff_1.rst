signoff-1: first full sign-off run
==================================

The first complete ``signoff run signoff/dcu.toml`` read the routed layout
final-1 (RTL of commit 2441151, layout scripts of commit 6d45b89). It took
72 minutes with four jobs, most of it in DRC. Verdict: SIGNOFF FAIL, with 23
checks passed and gatesim, structure, crossings, drc, lvs and record failed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of modes and corners
     - +20.4 ps
   * - hold slack, worst of modes and corners
     - +6.5 ps
   * - synthesized cells
     - 50,729
   * - cell area
     - 10,921 um2
   * - power (workload, full load)
     - 327.4 mW, memories included at their stated figures
   * - bench frame_cycles, latency_cycles
     - 10,240 and 8

Failures, cause and fix
-----------------------

* lvs and drc, ``gds/cells``: "335 cells differ between the GDS and the
  database: ICGx4DC_ASAP7_75t_R is not drawn as in its library". The GDS
  merge read every standard cell as its LEF abstract. The merge now takes
  every cell from the kit's GDS, and LVS on that GDS passed all seven items
  in a run of the lvs check alone.
* crossings, ``unlisted/func``: "906 crossings with no [[crossing]] entry:
  rst_core_n (asynchronous) to u_telemetry.word_valid (clk_core) ...". The
  reset synchronizer let the port assert the reset tree through a gate, and
  the test-mode bypass put the port on every flop's reset. Both were removed
  (design review row 18), and the configuration lists the reset, pointer and
  FIFO-word crossings.
* structure, ``unread_input``: tel_data[29] to tel_data[31] are reserved by
  the specification and are now listed with that reason.
* gatesim, ``final/test=reset_core``: on the routed netlist the bench's
  shift-mode test left test mode while the flops still held shifted data, so
  stray words reached the memories before the reset acted ("frame beat 9976
  (row 249, columns 128 to 135) ... seen ... 232b ... expected ... 4325").
  The integration notes now give the exit sequence (resets held while
  test_mode is still 1), and the bench follows it.
* record: runs/signoff.csv did not exist yet. The next full run records it.

Checks that passed include bench (16 items), coverage, mutants (survivors
18, 90, 95 and 101, each argued in the bench notes), equiv, rtl (747 of
56,942 points rest on 20,000 random cycles), slack (36 items), clocks,
electrical, power, ir and routing. The DRC deck ran on 493 of the die's
2,464 windows, as the command does on a die of this size, and its markers of
the nine rules that stock blocks also break are not judged.
