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
     - 38,326
     - 6,014
     - 12,280
     - 1,105
   * - u_egress
     - 4,137
     - 899
     - 2,371
     - 200
   * - u_config
     - 3,771
     - 557
     - 1,128
     - 103
   * - u_drift
     - 2,123
     - 327
     - 734
     - 68
   * - u_basis
     - 1,234
     - 154
     - 194
     - 18
   * - u_ingress
     - 650
     - 121
     - 330
     - 29
   * - u_gather
     - 552
     - 97
     - 264
     - 22
   * - u_dist
     - 486
     - 99
     - 290
     - 25
   * - u_telemetry
     - 458
     - 88
     - 233
     - 23
   * - unit gates, reset synchronizers
     - 23
     - 5
     - 8
     - 7
   * - u_align
     - 22
     - 4
     - 10
     - 2
   * - top
     - 1,025
     - 54
     - 0
     - 8
   * - total
     - 52,807
     - 8,419
     - 17,842
     - 1,610

Memories (not counted above): 48.
