Reset-entry ECO
===============

Release 2.1 fixes row 45 of the design review, a beat that completes its
handshake at the first edge at which the clk_core logic samples its reset,
as a functional ECO in metal only on the kit-updated layout (run reset-1 on
eco-6, flow/reset_eco.tcl). Its database is the hand-off. The RTL change is
eco/reset_entry.patch, applied by make to a copy under
build/reset_eco/src::

    -    if (rst)
    +    if (rst | rst_next)
           tready <= 1'b0;

with rst_next, the reset tree's first register (tree1), brought out of
dcu_reset_sync and into the input stage.

Patch at the gates
------------------

The review of the plan showed that an AND2 in front of the ready register's
D pin would land on the input path from s_axis_tvalid (row 48). The script
walks the register's cone back instead and finds the one pin where the
reset enters it, from the layout's own log::

    reset ECO: rst reaches u_ingress._0616_/B on net10796, active low; a spare AND2 takes it with tree1/QN (u_reset_core._01_)
    reset ECO: 2 spare buffers and spare_ingress_and2_1 taken, 8 nets to route

u_ingress._0616_ is a NAND3 at (107.8, 207.6) um whose output forces the
register's next state to 0, and tree1 is at (269.8, 169.8) um. The AND2
takes the low-active reset and tree1's QN, which is low while rst_next is
high.

.. list-table::
   :header-rows: 1

   * - role
     - spare
     - master
     - place (um)
   * - repeater 1
     - spare_notch_buf_5
     - BUFx4f_ASAP7_75t_L
     - 275.9, 152.6
   * - repeater 2
     - spare_lane6_buf_0
     - BUFx4f_ASAP7_75t_L
     - 191.3, 185.0
   * - gate
     - spare_ingress_and2_1
     - AND2x2_ASAP7_75t_L
     - 101.6, 207.6

The first attempt with a reach of 100 um between repeaters and a first
segment that had to move toward the gate found no buffer (``RESET ECO FAIL:
no free spare buffer within reach of 270.459, 169.965 um``): the notch
cluster lies below tree1, and the lane 6 cluster is 118 um from it. The
script now takes the nearest buffer within 30 um for the first segment and
allows 120 um after it.

Eight nets were routed again: the three new nets reset_entry_0,
reset_entry_1 and reset_entry_gated, tree1's QN net u_reset_core._01_, the
pin's old net net10796, and the tie nets spare_notch_tie_4_net,
spare_lane6_tie_3_net and spare_ingress_tie_1_net, which lost a pin. The router
ended with 0 violations and the antenna check with 0 net and 0 pin
violations. No cell was added, removed, moved, resized or swapped, fill
included (``cells changed or removed: 0``).

New path
--------

From tree1's clock pin to the ready register's D pin, after OpenRCX
extraction with the updated rules (make's timing, TIME_FROM and TIME_TO):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +329.74
     - +266.59
   * - func
     - TT
     - +451.06
     - +184.59
   * - func
     - FF
     - +515.36
     - +137.36
   * - shift
     - SS
     - +3589.04
     - +266.59
   * - shift
     - TT
     - +3710.36
     - +184.59
   * - shift
     - FF
     - +3774.66
     - +137.36

At SS the flop drives 6.5 fF with a 110 ps edge, each repeater about 15 fF
of wire, and the path takes 354 ps. The register's input path from
s_axis_tvalid keeps its slack (+62.74 ps before the ECO, +62.58 ps after).

Layouts before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (final-8)
     - kit update (eco-6)
     - reset entry (reset-1)
   * - setup, worst of both modes (SS)
     - +38.40 ps
     - +13.09 ps
     - +13.08 ps
   * - hold, worst of both modes (FF)
     - +6.24 ps
     - +7.45 ps
     - +6.62 ps
   * - clk_core skew SS / TT / FF
     - 33.8 / 27.5 / 23.8 ps
     - 35.4 / 28.1 / 25.2 ps
     - 35.4 / 28.1 / 25.2 ps
   * - cells (no taps, fill or decap)
     - 66,972
     - 66,977
     - 66,977
   * - SLVT
     - 19.2%
     - 19.2%
     - 19.2%
   * - cells added, removed, moved, resized against the layout before
     - 
     - 5, 0, 0, 0
     - 0, 0, 0, 0

The timing figures are the flow's own after extraction. The kit update
costs the configuration unit's broadcast to the coefficient banks 25 ps
(+13.09 ps at g_lane[0].u_lane.g_bank[3].u_bank.u_ram/addr_in[0]), over the
ECO's 10 ps margin, so the ECO repairs nothing there and adds only the five
delay cells that the crosstalk bound's hold reading asks for.

Tests
-----

- make reset-entry: eco/tb/dcu_reset_entry_tb.sv fails on the frozen RTL at
  every seed (``s_axis handshake (tuser 00) at E5 of entry 1 (FRAME,
  rst_core_n alone)``) and passes on the patched copy at seeds 1, 2 and 3.
- make lockstep-reset: release 2.0's RTL (commit 0db0ce4) beside the patched
  copy on the 19 vector sets, every port equal at every edge but one
  allowed cycle in test=reset_core (ready low in reset where release 2.0 has
  it high). With the patched copy changed to also clear ready on
  s_axis_tlast, it failed at the first compared edge (``s_axis_tready
  differs at 53.611 ns``).
- Equivalence of the ECO netlist with the patched RTL, with scan_en at 0:
  EQUIVALENT.
- The sign-off's fault revert_reset_entry reverts the fix in the patched
  copy, and its bench check must fail.

Agreement with the sign-off
---------------------------

make agreement (run agree-3) holds the flow's timing of each layout to the
sign-off's within 2 ps. The frozen layout agrees within 0.76 ps on the
worst slack of each mode and corner and within 1.62 ps at every endpoint
between registers and memories. Both ECO layouts miss on two figures::

    func   FF        +213.43   +217.83      +7.45     +7.46        4.40     (kit update)
    func   FF        +212.60   +217.38      +6.62     +7.02        4.78     (reset entry)
    func   SS     setup inside    1195      -0.35      +2.86  g_lane[7].u_lane.g_bank[3].u_bank.u_ram/ce_in (+93.27 flow, +90.41 sign-off)

The FF setup figure is the path from u_ingress.error_flag to the sb_error
output, whose reference pin the two timers read from opposite sides, as at
release 2.0. The ce_in endpoint was not traced. Both stay listed in
signoff/pending, and the check was not loosened.
