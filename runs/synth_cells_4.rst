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
     - 37,514
     - 5,871
     - 11,892
     - 1,033
   * - u_egress
     - 4,143
     - 900
     - 2,371
     - 200
   * - u_config
     - 3,783
     - 558
     - 1,128
     - 103
   * - u_drift
     - 2,117
     - 328
     - 734
     - 68
   * - u_basis
     - 1,295
     - 157
     - 194
     - 18
   * - u_ingress
     - 648
     - 121
     - 330
     - 29
   * - u_gather
     - 551
     - 97
     - 264
     - 22
   * - u_dist
     - 487
     - 99
     - 290
     - 25
   * - u_telemetry
     - 459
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
     - 967
     - 51
     - 0
     - 4
   * - total
     - 52,009
     - 8,277
     - 17,454
     - 1,534

Memories (not counted above): 48.
