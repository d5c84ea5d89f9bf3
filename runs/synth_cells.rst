Cells by unit after synthesis
=============================

The counts come from the flat netlist of ``make synth``, whose cells are named by the path of
their unit (build/dcu/synth/unit_cells.txt). Registers are kept as in the RTL, clock gates are
inferred, and the flops are still plain DFFHQN, before the scan swap. The RTL was still being
completed at this synthesis, so the figures will move.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - note
   * - lanes (8 x dcu_lane)
     - 36,054
     - 4,427 to 4,561 a lane, six memories each
   * - u_config
     - 4,025
     - 
   * - u_egress
     - 4,416
     - 
   * - u_drift
     - 1,995
     - 
   * - u_basis
     - 1,062
     - 
   * - u_ingress
     - 699
     - 
   * - u_gather
     - 552
     - 
   * - u_dist
     - 487
     - 
   * - u_telemetry
     - 477
     - 
   * - u_align
     - 23
     - 
   * - reset synchronizers, unit gates
     - 23
     - u_reset_core, u_reset_tel, u_icg_*
   * - top level
     - 964
     - port buffers, ties, logic between units
   * - total
     - 50,777
     - 17,842 registers, 1,552 clock gates

The cell area is 6,888 um2 beside 137,352 um2 of memories, which puts the
synthesized design at 60.3 % of the 550 x 435 um core.
