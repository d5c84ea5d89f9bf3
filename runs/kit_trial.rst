kit-trial: the frozen layout at the late kit's RC
=================================================

We timed the layout of commit f329bdf (run signoff-2's layout) as it stands,
without repair, with the wire capacitance of the late kit update. The
updated copy of the kit came from ``scripts/kit_update.py`` and passed its
check::

    rcx_patterns.rules: 11752 figures compared, 2865 scaled by 1.10, 8887 unchanged, in 1845 capacitance lines of M2 to M7
    setRC.tcl: 26 figures compared, 8 scaled by 1.10, 18 unchanged
    banned.txt: 108 masters banned of 636 in the kit's cell lists
    KIT UPDATE PASS

None of the 225,074 components of the final DEF uses a banned master, so
the ban needs no change to this layout. The check was seen to fail on six
spoiled copies of the kit: one M4 coupling figure scaled by 1.05, one M1
figure scaled by 1.10, one M5 resistance figure scaled, one figure that is
not a number, one banned name left out and a missing setRC.tcl. Each gave
``KIT UPDATE FAIL`` with the file, line and figure, for example::

    KIT UPDATE FAIL: build/trial/bad/m4/rcx_patterns.rules:1332 M4 OVER column 2: 0.000118491 is not 1.10 x 0.000112849 (0.0001241339)
    KIT UPDATE FAIL: build/trial/bad/banned/banned.txt leaves out 1 banned masters: DLLx3_ASAP7_75t_SL

How it was timed
----------------

The layout was extracted twice with each set of rules. OpenRCX, which the
sign-off uses, read the final DEF, and the layout tool's own extractor read
the final database. Both set the via resistances of the kit's layer RC
file on the cut layers, as the sign-off does. Each mode (func, shift) and
corner (SS, TT, FF) was then timed in a session of its own, with propagated
clocks and the derates of the constraints (5%, and 10% on the memories).
The parasitics are read before the constraints, because the port budgets
are set from the mean clock arrival.

The baseline agrees with the sign-off. OpenRCX with the installed rules
wrote the sign-off's SPEF again byte for byte below the header, and the
worst setup slack came out at +34.7 ps against the sign-off's +34.8 ps.
Hold at the fast corner came out at +5.4 ps against +7.2 ps, on the same
endpoint (``u_ingress.in_last`` from ``s_axis_tlast``). The sign-off reads
copies of the sequential libraries in which the clock gates' arcs lose
their ``when`` condition. We did not trace the 1.8 ps to that difference.

Results
-------

Nothing fails at the new RC, and no slew or capacitance limit is broken.
Setup loses 7.1 ps at the slow corner, from +34.7 ps to +27.6 ps, so the
frozen layout still keeps the 20 ps that the plan asks of it for the ECO.
Slacks in ps, OpenRCX, func mode at SS unless stated:

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
     - change
     - endpoints losing margin
   * - memory address and write (configuration to the coefficient memories)
     - +53.8
     - +27.6
     - -26.2
     - 162
   * - lane arithmetic
     - +34.7
     - +31.0
     - -3.6
     - 393
   * - 128-bit buses across the band, ports, ingress, egress and broadcast
     - +38.8
     - +32.9
     - -5.9
     - 384
   * - control and telemetry
     - +58.8
     - +55.6
     - -3.2
     - 17
   * - coefficient read from the memories
     - over 100
     - over 100
     - none listed
     - 0
   * - scan shift into SI pins
     - over 100
     - over 100
     - none listed
     - 0
   * - setup, func TT and FF
     - +153.4, +210.2
     - +149.7, +207.9
     - -3.8, -2.2
     - none under 100 ps
   * - setup, shift SS, TT and FF
     - +492.7, +579.3, +625.7
     - +488.1, +576.2, +623.8
     - -4.6, -3.1, -1.9
     - none under 100 ps
   * - hold, SS, TT and FF (both modes)
     - +15.6, +10.9, +5.4
     - +21.1, +15.6, +6.9
     - +5.5, +4.7, +1.5
     - 159, 284, 380
   * - clk_core sink spread, late, SS and FF
     - 38.3, 28.0
     - 39.8, 31.9
     - +1.5, +3.9
     -
   * - clk_core latency at SS, latest sink
     - 431.1
     - 442.5
     - +11.4
     -
   * - slew and capacitance violators, every run
     - 0
     - 0
     - 0
     -

The memory address and write paths lose the most, because they are
long broadcast wires from the configuration block, through a hold buffer,
into the memories of each lane. They become the worst paths of the design
(lane 2, bank 2 here), while the launching flop's clock also arrives 9 ps
later::

    Startpoint: u_config.access[221]$_DFFE_PP_
    Endpoint: g_lane[2].u_lane.g_bank[2].u_bank.u_ram
         5   39.9  118.0   62.2  885.6 ^ rebuffer9898/Y (BUFx4_ASAP7_75t_SL)
         1    6.9  161.2  124.4 1010.0 ^ hold21659/Y (HB1xp67_ASAP7_75t_R)
                   121.0    3.5 1013.5 ^ g_lane[2].u_lane.g_bank[2].u_bank.u_ram/addr_in[8] (fakeram7_2048x39)
                                1013.5   data arrival time
                                  27.6   slack (MET)

The same path had +53.8 ps at the installed RC, with its data arriving at
981.1 ps. The lane arithmetic path that was worst at sign-off
(``g_lane[3].u_lane.t3[1]`` to ``g_slot[0].f3_p3[19]``) drops from +34.7 ps
to +31.0 ps.

Hold improves everywhere. The worst hold paths start at input ports, whose
budgets follow the mean clock arrival, and that arrival grows with the
capacitance of the clock wires. 159 to 380 hold endpoints still lose some
margin, none below +6.9 ps.

The layout tool's extractor gives less setup slack than OpenRCX and more
hold slack on the same layout. With it, setup at func SS goes from +26.2 ps
to +21.7 ps, and setup at func FF loses 13.0 ps (to +196.5 ps) on the
output ports of the egress (``m_axis_tdata[90]``). Hold at FF goes from
+10.5 ps to +12.4 ps. It also passes everywhere.

Not checked
-----------

* No sign-off run was made with the updated rules. These figures come from
  our own timing sessions, which match the sign-off's setup at the
  installed RC but not its hold to the last 1.8 ps.
* The kit has one set of extraction rules, so the three corners share one
  SPEF, as in the sign-off.
* Per-endpoint lists hold only endpoints under 100 ps of slack. A class
  shown as over 100 has no endpoint within that margin before or after.
* Crosstalk, IR drop and power at the new capacitance were not looked at.
* The memories have a typical view only, so the memory classes are
  estimates.

The frozen layout of run final-3, which replaced that of final-2, was timed
the same way before the ECO (run kit-2): setup falls from +40.0 ps to
+35.4 ps at the slow corner, and again nothing fails. Its figures are in
the ECO record (eco.rst).
