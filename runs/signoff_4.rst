signoff-4 and signoff-eco-2: release 1.1
========================================

Both layouts were built from a clean checkout of commit a480221 with an
empty build folder by ``make signoff SIGNOFF_ARGS="--record"``: the frozen
layout of run final-4 (signoff/dcu.toml) and the ECO layout of run eco-2
(signoff/dcu_eco.toml, with the updated extraction rules at every corner).
The two sign-offs ran side by side, each with four jobs.

The recorded runs
-----------------

The recorded runs (signoff-4-record and signoff-eco-2-record) passed every
check but these::

    ERROR faults       4 of 5 items passed, 68 s
            error clock_leaf_loaded: the command prints 'SKEW FAIL' without the fault too
    ERROR goals        3 of 5 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved; ...
    frozen: run error frozen.start is the final layout itself

The skew check's recipe holds the words SKEW FAIL and make printed it, so
the skew fault was caught on the unplanted copy too. The recipe is now
silent (commit 33dd545). The ECO changed no cell, so its layout equals the
frozen one, and the sign-off's frozen check stops on that. The goals
cells_moved and cells_removed come from that check and were not measured.
These three items stand in signoff/pending as tool rows, and ``make
check-frozen`` stands in for them::

    cells: 66428 in the frozen layout, 0 added, 0 removed, 0 resized, 0 moved
    nets with other pins: 0 of 70324; pins changed: 0 of 374; outline kept
    FROZEN PASS: build/eco/final.def keeps the outline, pins and cells of build/dcu/final.def

The recorded figures (runs/signoff.csv) are those of these runs. The
flow's timing agreed with the sign-off's within 0.75 ps on the frozen layout
and missed the 2 ps bound by 5.44 ps on the ECO layout (runs/extraction.rst).

The release runs
----------------

``make signoff SIGNOFF_ARGS="--release"`` then ran on the same build
folder with commit 33dd545 (the silent skew recipe, the tool rows and the
recorded figures). Each configuration planted its seven faults, the
scan-shift and idle-power ones included, and compared every figure with the
record::

    PASS  faults       7 of 7 items passed, 425 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels

    PASS  faults       7 of 7 items passed, 417 s
    PASS  record       21 of 21 items passed, 0 s
    ERROR frozen       0 of 1 items passed, 45 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        3 of 5 items passed, 0 s
    SIGNOFF FAIL dcu_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, levels

The frozen layout is signed off for release. The ECO layout passes every
check that can judge it, and fails only on the items that the tool rows
list, because a release run admits no open item.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (release 1.0)
     - signoff-4 (frozen)
     - signoff-eco-2 (ECO)
   * - verdict, release run
     - PASS, 31 checks
     - PASS, 31 checks
     - FAIL on the tool rows, 30 checks passed
   * - setup slack, worst of both modes and three corners
     - +40.3 ps
     - +51.7 ps
     - +48.3 ps
   * - hold slack
     - +5.7 ps
     - +7.6 ps
     - +8.6 ps
   * - clk_core skew in sign-off, registers
     - 35.3 ps
     - 32.1 ps
     - 34.8 ps
   * - clock latency (sign-off figure, the mean arrival at SS)
     - 386 ps
     - 385 ps
     - 395 ps
   * - clock pin slew
     - 
     - 30.0 ps
     - 31.7 ps
   * - static IR drop, worst rail
     - 2.31% (16.2 mV)
     - 2.31% (16.2 mV)
     - 2.31% (16.2 mV)
   * - power, workload
     - 327.5 mW
     - 327.7 mW
     - 328.8 mW
   * - cell area
     - 10,911 um2
     - 10,905 um2
     - 10,905 um2

What was not checked: crosstalk; the memories have typical timing views
only, so the figures that touch them are estimates; the drc check runs the
deck on a draw of the die's windows.
