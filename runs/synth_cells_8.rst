Cells by unit, 8 lanes
----------------------

Written by scripts/unit_cells.py from the synthesized netlist of make synth.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - clock gates
   * - lanes
     - 38,278
     - 6,011
     - 12,280
     - 1,105
   * - u_egress
     - 4,139
     - 900
     - 2,371
     - 200
   * - u_config
     - 3,767
     - 557
     - 1,128
     - 102
   * - u_drift
     - 2,091
     - 326
     - 734
     - 68
   * - u_basis
     - 1,269
     - 156
     - 194
     - 18
   * - u_ingress
     - 652
     - 121
     - 330
     - 29
   * - u_gather
     - 552
     - 97
     - 264
     - 22
   * - u_dist
     - 487
     - 99
     - 290
     - 25
   * - u_telemetry
     - 462
     - 88
     - 233
     - 23
   * - u_align
     - 23
     - 4
     - 10
     - 2
   * - unit gates, reset synchronizers
     - 19
     - 4
     - 8
     - 5
   * - top
     - 961
     - 50
     - 0
     - 8
   * - total
     - 52,700
     - 8,413
     - 17,842
     - 1,607

Memories (not counted above): 48.
