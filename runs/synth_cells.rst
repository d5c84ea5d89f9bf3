Size of the frozen RTL
======================

We count the synthesized netlist of the frozen RTL by unit with
scripts/unit_cells.py (``make unit-cells``), which sums each cell's area
from the slow-corner Liberty files. The netlist is flat, and each cell is
named by the path of its unit. Flops are still plain DFFHQN before the scan
swap, clock gates are the RTL's wrappers and the gates that synthesis
infers, and the memories are left out of the counts. The two tables below
are written by that script, at 8 lanes (the built design) and at 4.

* At 8 lanes the RTL of release 2.0 synthesizes to 52,807 cells and 8,419
  um2 (release 1.2: 52,700 cells and 8,413 um2; the clock gating added the
  unit enable and two gates). The routed block has about 66,700 cells, since
  scan, the two clock trees, hold buffers and repair add about a quarter. The requirements
  estimate about 80,000 cells at 8 lanes, the top of the accepted range of
  4 to 8. We take the measured figure as the block's size and add nothing
  to reach the estimate.
* At 4 lanes the RTL synthesizes to 52,009 cells (51,761 at release 1.2).
  That is the requirements' figure of about 52,000, but it is no reduction
  from the 8-lane build, as the requirements expect. Each 4-lane lane has a full
  slot for each of its two pixels, so the arithmetic is the same as at 8
  lanes and only the input pacing differs. The 4-lane build is not
  simulated and not laid out.
* The cell area of release 1.2's RTL, 8,413 um2, is above the 6,888 um2
  recorded when the outline was fixed, which puts the starting utilization
  of the outline at 63.7% (the specification, section Floorplan).

.. include:: synth_cells_8.rst

.. include:: synth_cells_4.rst
