Cells by unit, 4 lanes
----------------------

Written by scripts/unit_cells.py from the synthesized netlist at LANES = 4.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - registers
     - clock gates
   * - lanes
     - 37,277
     - 5,846
     - 11,892
     - 1,033
   * - u_egress
     - 4,146
     - 900
     - 2,371
     - 200
   * - u_config
     - 3,779
     - 558
     - 1,128
     - 102
   * - u_drift
     - 2,127
     - 329
     - 734
     - 68
   * - u_basis
     - 1,267
     - 155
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
     - 463
     - 88
     - 233
     - 23
   * - u_align
     - 22
     - 4
     - 10
     - 2
   * - unit gates, reset synchronizers
     - 19
     - 4
     - 8
     - 5
   * - top
     - 970
     - 50
     - 0
     - 4
   * - total
     - 51,761
     - 8,252
     - 17,454
     - 1,531

Memories (not counted above): 48.
