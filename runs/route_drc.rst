route-1: violations in the power grid
=====================================

The first detailed route of the whole block ended after five rounds with 614
violations ("614 violations are left after 5 rounds; this layout does not
close"). The report listed cut shorts on V6 of net VSS first, in columns of
vias 78 nm apart, for example::

    violation type: Cut Short
        srcs: net:VSS
        bbox = (198.3510, 170.9270) - (198.3510, 170.9590) on Layer V6

These are the via arrays that the power grid generator drops between the M6
and M7 straps, which stand closer than the kit's V6 spacing allows. The
grid's M6 to M7 connection now sets its cut pitch (``-cut_pitch {0.078
0.078}``, and ``0.114`` between M8 and M9), and the following routed run,
final-1, had no router violation.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - setup WNS
     - hold WNS
   * - route-1
     - 614
     - +13.0 ps
     - +10.1 ps
   * - final-1
     - 0
     - +15.7 ps
     - +10.9 ps

Not checked at this point: DRC and LVS of the GDS, which the sign-off run
signoff-1 covers.
