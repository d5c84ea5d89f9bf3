signoff-5 and signoff-eco-3: release 1.2
========================================

Both layouts were built from a clean checkout of commit f6d94a6 with an
empty build folder by ``make signoff SIGNOFF_ARGS="--record"``: the frozen
layout of run final-5 (signoff/dcu.toml), which is the layout of final-4
byte for byte, and the ECO layout of run eco-3 (signoff/dcu_eco.toml, with
the updated extraction rules at every corner). The two sign-offs ran side
by side, each with four jobs (4,089 s for the pair).

Files read
----------

signoff/dcu.toml reads build/dcu/dcu.v, build/dcu/final.def and
build/dcu/dcu.gds. signoff/dcu_eco.toml reads build/dcu/dcu.v,
build/eco/final.def and build/eco/dcu.gds, and compares build/eco/final.def
with build/dcu/final.def in its frozen check. The DEF files are written by
the same step as each database; the sign-off cannot read the databases
themselves (runs/eco.rst).

The recorded runs
-----------------

signoff-5-record and signoff-eco-3-record passed every check that had
something to judge::

    SIGNOFF PASS dcu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dcu_eco: 31 passed; not applicable: antenna, levels, record

frozen is not applicable to the frozen layout (its configuration freezes
nothing), antenna because the kit has no antenna rules, levels because no
macro is a hardened block, and record because a recording run writes the
figures (19 a configuration, runs/signoff.csv) instead of comparing them.
The ECO's frozen check and goals::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass logic: 0 changes
    pass clock_tree: 0 changes
    goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0)
    figures: cells_added=11 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

The rebuilt check found the committed views equal to the rebuilt ones
(6 of 6 in each configuration), after they were committed again at
f6d94a6 (their Liberty moved with the timer's reading of gates whose inputs
carry one signal).

make signoff passed 23 of 23 steps: layout, track use, ECO, ECO timing,
views, kit, both sign-offs, agreement (0.75 ps frozen, 1.86 ps ECO, every
register and memory endpoint within 1.64 ps), the path comparison, the
crosstalk bound (an estimate; it reports its negative setup and does not
fail on it), floorplan, skew, cell mix, scan shift, idle power and
equivalence on each layout, and the four-state check of the RTL.

The release runs
----------------

``make signoff SIGNOFF_ARGS="--release"`` then ran on the same build
folder with commit e360a77, which adds only the recorded figures. Each
configuration planted its seven faults, the scan-enable and clock-gate ones
included, and compared every figure with the record::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       7 of 7 items passed, 525 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 226 s
    PASS  faults       7 of 7 items passed, 475 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dcu_eco: 32 passed; not applicable: antenna, levels

Both layouts are signed off for release: the frozen layout, and the ECO
layout that carries the kit update and is the hand-off. The two
sign-offs took 4,418 s side by side, and make signoff passed 23 of 23
steps.
