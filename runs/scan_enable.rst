scan-enable: the step from shift to capture
===========================================

Both modes held scan_en by case analysis until release 1.0, so the net that
reaches every scan flop's SE pin and every clock gate's test enable was never
timed as data. We freed it in shift mode and timed it as an input with 1.0 ns
outside the block, like the other scan ports, on the release 1.0 frozen
layout (OpenRCX extraction, one session per corner).

The first constraint timed it against clk_core alone. Its paths into the 164
clk_tel flops then fell under the telemetry crossing's 740.7 ps bound, which
no tester budget can meet, and missed it by 1,654 ps at SS. scan_en is now
timed against each clock (a second input delay with ``-add_delay``), and the
crossing bounds start at registers, so that they keep to the synchronizers.

Timed so, the layout met setup by over 1.4 ns at every corner but missed hold
at FF, where scan_en reaches the first stage of the clk_tel reset
synchronizer through the first buffer of its tree, next to the port::

    Startpoint: scan_en (input port clocked by clk_tel)
    Endpoint: u_reset_tel.sync1$_DFF_P_
                            96.8   96.8   clock network delay (propagated)
         2    9.1   14.3   17.0  115.2 v rebuffer305/Y (BUFx5_ASAP7_75t_R)
                    14.3    0.3  115.5 v u_reset_tel.sync1$_DFF_P_/SE (SDFHx2_ASAP7_75t_R)
                           112.8  112.8   clock network delay (propagated)
                                  -10.2   slack (VIOLATED)

The flow repaired hold with the functional constraints only, which hold
scan_en at 0. It now repairs hold in shift mode as well, after each
functional hold repair (after the tree and on global routes), with the
shift constraints read in place of the functional ones. The first trial
layout added 21 hold buffers for it after the tree and 13 on global routes
(the latter where hold was met narrowly, since the flow's repair pads such
endpoints), and its shift-mode
hold then equalled the functional one at every corner (+11.7 ps at FF), on
another endpoint.

Figures of the release layouts are in runs/extraction.rst. What was not
checked: the scan shift simulation runs with scan_en held high and does not
simulate the capture edge.
