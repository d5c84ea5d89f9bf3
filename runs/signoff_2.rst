signoff-2: the frozen design signed off
=======================================

This run read the layout final-2, built by the scripts of commit 5e3e67d
from the frozen RTL (commit 6f2c1f3) on the outline from 63% utilization,
with the bench of commit 32d6e8d. It was started with ``--record`` and took
67 minutes with four jobs, DRC again the longest check. Verdict::

    SIGNOFF PASS dcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The fixes that followed signoff-1 held: lvs passed all seven items on the
GDS drawn from the kit's cells, crossings passed its five items with the
reset, pointer and FIFO-word entries, and gatesim passed all 24 items with
the bench leaving test mode by the stated sequence.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, worst
     - +20.4 ps
     - +34.8 ps
   * - hold slack, worst
     - +6.5 ps
     - +7.2 ps
   * - clock skew, clk_core
     - 30.2 ps
     - 36.7 ps
   * - clock latency, slow corner
     - 343 ps
     - 377 ps
   * - static IR drop
     - 2.24%
     - 2.31%
   * - power, workload
     - 327.4 mW
     - 329.6 mW
   * - placed cells
     - 66,013
     - 66,747
   * - die area
     - 243,676 um2
     - 232,899 um2
   * - router and DRC violations
     - 0, and the GDS cells rejected
     - 0 and 0
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20

On the same layout our own checks gave: floorplan 11 of 11, clk_core skew
40.8 ps over every register and memory clock pin, SLVT 24.5% of 66,747 cells
with no banned master, all 32 chains shifting, idle power 5.2% of full load,
no unknown control output after reset, and the routed netlist equivalent to
the RTL.

Not judged by this run: the memories' timing and power beyond their typical
views and stated figures (their paths are estimates), the DRC deck outside
the 493 windows that the command draws on a die of this size and the nine
rules that stock blocks break, and glitch power. The SLVT share stands above
the 24% that we planned to hold at freeze (signoff/pending).
