DCU integration notes
=====================

The DCU is delivered as a hard block with its own GDS, LEF, Liberty views at
the slow and fast corners, a netlist, a SPEF and the SDC of each mode
(``make views``). Ports, packets and registers are in the interface notes
(doc/interface.rst).

Placement and supplies
----------------------

* Pixel input pins are on the west edge and pixel output pins on the east
  edge, on M4 and M6, within the band between the two macro rows. All other
  pins are on the south edge at the notch, on M5 and M7.
* The block uses M1 to M7 for signals. M8 and M9 carry its power mesh, and
  the supplies VDD and VSS are fed on M9. Nothing of the parent may route
  over the block on M1 to M9.
* The specification's static IR-drop limit of 3% per rail is shared between
  the block and its parent, since their drops add. The block's own static
  drop is 2.31% (16.2 mV) with the supplies fed at its M9 pins, which leaves
  0.69% for the parent.

Clocks and resets
-----------------

* clk_core and clk_tel are asynchronous to each other. Both must run through
  every reset.
* rst_core_n and rst_tel_n are asserted asynchronously and must be held low
  for at least 64 clk_core cycles and 8 clk_tel cycles. They may be released
  in any order.
* The port budgets count from the mean clock arrival at the block's
  registers. The parent balances its flops at the block's ports against the
  insertion delay from the clock pin to that mean arrival, measured in the
  sign-off run signoff-2:

  .. list-table::
     :header-rows: 1

     * - clock
       - slow (SS)
       - typical (TT)
       - fast (FF)
     * - clk_core
       - 377 ps
       - 287 ps
       - 235 ps
     * - clk_tel
       - 166 ps
       - 122 ps
       - 97 ps

Memories
--------

* Reset does not clear the coefficient store or the column tables. After
  power-up the host loads both with configuration packets before the first
  frame.

Test
----

* scan_en and test_mode are static in functional operation and held at 0.
* Shifting leaves every flop, the reset synchronizers included, in an
  arbitrary state, and only test_mode keeps the memories disabled. To leave
  test mode without writing stray words into the memories, drop scan_en,
  hold both reset ports low for at least 8 clk_core cycles and 8 clk_tel
  cycles while test_mode is still 1, and only then drop test_mode. The
  resets then run for their full minimum length as after power-up.
* In shift mode both clocks run at 250 MHz, and the 32 chains are shifted
  from scan_in to scan_out. Chain 31 is clocked by clk_tel and the others by
  clk_core. A chain may invert its data, since the scan flops have only an
  inverted output. The chain lengths and inversions are written by the flow
  next to the routed database.
* In test_mode the memories are disabled. The reset synchronizers are on
  the chains and are not bypassed.
