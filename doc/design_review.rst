Design review
=============

The plan was reviewed against the requirements before design work, and the
plan was then fixed. A second reading of the plan and the requirements added
cases 15 to 17. The clock gating of release 2.0 was reviewed the same way,
from the requirements and the revised plan alone, before its RTL (rows 39
to 47), and so were the spare cells and the reset-entry ECO of release 2.1
(rows 48 to 54, row 45 updated) and the 1.5 GHz speed grade of release 3.0
(rows 55 to 61), the two-grade build of release 3.1 (rows 62 to 71, row
57 updated), the stream-port changes of release 3.2 (rows 72 to 79, row
44 updated) and the arming of a frame opened by a start marker of release
3.3 (rows 80 to 83, rows 44 and 75 updated). Each row gives the failing case, its severity, the fix that
the specification now carries, and the bench run, assertion or flow run that
covers it. Bench runs are named by their plusargs (``test=...``), and the
state of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lanes and basis unit are gated at idle, so the first beat of a frame reaches the subtract stage two cycles before its offset is ready and before the frame's terms exist.
     - serious
     - s_axis_tready is low at idle. A presented start beat is inspected, the unit arms (clocks, terms, queue fill) and only then accepts it.
     - test=workload (latency_cycles equal for every beat, first beat included)
   * - 2
     - Reading residual and statistics separately needs two reads a cycle from a one-read table, doubling the frame time.
     - serious
     - One 64-bit column word (R, B, A, N, V) is read once per pixel at the run-ahead point and written back once. Run-ahead plus statistics depth stays below 40 beats.
     - test=workload (frame_cycles = 10,240, tables read back against the model)
   * - 3
     - A table access after a frame collides with the drift estimator, a start of frame during the drift update reads old residuals, and stalling a packet inside a frame deadlocks the stream.
     - serious
     - Every beat waits during arming, drain and the drift update. Packets inside a frame are accepted; store and table accesses there are refused with REFUSED. Responses travel the pixel pipeline in order.
     - test=config
   * - 4
     - Telemetry arrives all through the frame period while the basis unit is gated, so a FIFO read once a frame overflows and a one-word shutter flag is lost.
     - serious
     - An ungated clk_core reader drains the FIFO every cycle and keeps the newest temperatures and a sticky shutter flag for the next arming.
     - test=telemetry
   * - 5
     - A reset of one domain alone leaves the other side's pointer and replays old words, for example a phantom shutter calibration.
     - serious
     - Each domain's internal reset is synchronized into the other and clears that side of the FIFO and the sticky flag. Reset lengths are at least 64 clk_core and 8 clk_tel cycles. Words during either reset are dropped.
     - test=reset_core, test=reset_tel, test=reset_both
   * - 6
     - Gate enables reset to 0 keep gated flops unknown through reset. A reset inside a packet makes a data beat decode as a header. Statistics are never cleared.
     - serious
     - Every gate enable is ORed with the domain's reset. Headers are TUSER = 11, and beats are dropped up to the next start marker after a reset or framing error. Row 0 replaces the statistics.
     - test=reset_core, test=malformed, four-state simulation after reset
   * - 7
     - A one-cycle output stall gives latency 9 to beats that always saw the output ready.
     - serious
     - The fixed-latency rule is stated with the reaction time R = 4, and the output queue of 16 beats covers L + R = 12 beats in flight.
     - test=stalls (latency assertion)
   * - 8
     - With read data toward the band, the macro clock pins are 165 um from any cell and their slew breaks the 60 ps limit.
     - serious
     - The control end of every coefficient macro faces the band (north MX and R180, south R0 and MY).
     - floorplan check, sign-off clock-pin slew
   * - 9
     - A planned 40 ps early clock at the macros leaves 20 ps for the rest of the 60 ps skew budget.
     - serious
     - No planned offset. Macro clock pins are balanced with the lane registers below the same gates, every gate is the same cell, and the aim is 35 ps at every corner. The trunk with the gates at its taps was replaced by the tree through the gates (rows 29 to 35).
     - check-skew at SS, TT and FF over every register and memory clock pin, on both layouts
   * - 10
     - 10 ps of margin does not cover the kit update's ban of SLVT flops and gates and its 10% higher wire capacitance.
     - serious
     - The banned masters are don't-use from the first synthesis. At freeze we keep 20 ps of slow-corner setup slack on wire-dominated paths and SLVT at or below 24%.
     - banned-master and SLVT share scripts, ECO sign-off
   * - 11
     - The stage list gave a different latency than claimed, a maximum alone hides variation, and "first to last beat" reads 10,239.
     - minor
     - The specification lists the stages with L = 8, the workload fails if minimum and maximum latency differ, and frame_cycles counts both ends.
     - test=workload
   * - 12
     - At 4 lanes, taking pixels k and k + 4 splits a lane across opposite corners of the die.
     - minor
     - Lane k takes pixels 2k and 2k + 1 with the banks of its neighbouring 8-lane lanes.
     - synthesis at LANES = 4 (elaboration only, see below)
   * - 13
     - 31 scan chains of 400 flops are too few for the flop count.
     - minor
     - 32 chains balanced from the flop count.
     - floorplan and scan check, scan shift simulation
   * - 14
     - A clock pin in the middle of the south edge is 166 um from the nearest legal cell.
     - minor
     - A 20 um notch in the south macro row holds the pin buffers, the clock entry and the telemetry receiver.
     - floorplan check
   * - 15
     - A frame that loses one beat keeps the sequencer in its frame state, and the next start marker waits for sb_busy forever.
     - serious
     - A start marker inside a frame ends it as SHORT_FRAME, skips the drift update and starts the next frame. The wait applies only during arming, drain and the drift update.
     - test=malformed
   * - 16
     - After power-up, residuals are blended toward uninitialized calibration entries until the first shutter event.
     - serious
     - A calibration-valid flag, cleared by the core reset and set when a shutter frame's drift update has written every column's calibration. No blend while it is clear.
     - test=telemetry, test=reset_core (tables read back against the model)
   * - 17
     - The output budget leaves no room for the clock tree's insertion delay if it counts from the clock port.
     - serious
     - Port budgets count from the mean clock arrival at the registers (the constraints use the sign-off's reference pin). The integration notes give the measured insertion delay per corner.
     - sign-off timing and clocks checks

Later work changed the plan in two places: the reset bypass (row 18) and
the clock structure (rows 29 to 35). Each change was read in the same way,
the clock structure by a reviewer who was given only the requirements and
the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The planned test-mode bypass of the reset synchronizers, and a gate that let the port assert the reset tree at once, put the raw asynchronous reset port on the reset path of every flop in functional mode (the sign-off crossing search listed 906 such crossings).
     - serious
     - The port feeds only the synchronizer's first flop, and there is no bypass. The synchronizers are on the scan chains. Control outputs now fall within 6 cycles of the port instead of 4.
     - sign-off crossings check, test=reset_core

A reading of what landed, against the requirements and the specification,
found these faults:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The pixels per lane are 8 / LANES with no check, so LANES = 6, inside the requirements' range of 4 to 8, elaborates and leaves pixels 6 and 7 of every beat unprocessed (output 0, store read-back unknown).
     - serious
     - An elaboration error for every count but 8 and 4. The specification now says what LANES = 4 builds: a full slot per pixel, a beat every other cycle, no smaller than 8 lanes (51,761 cells against 52,700).
     - synthesis at LANES = 6 stops with the error; runs/synth_cells.rst (make unit-cells) for the 4-lane size
   * - 20
     - The cell table in runs/ came from an unfinished RTL, and the outline was derived from a cell area of 6,888 um2, where the frozen RTL has 8,413 um2.
     - minor
     - The table is written again by script from the frozen RTL. The specification gives the measured size (52,700 cells synthesized, 66,747 routed) in place of the estimate of 80,000, and the starting utilization of the locked outline as 63.7%.
     - make unit-cells, runs/synth_cells.rst
   * - 21
     - A Verilator run of the routed netlist with the kit's cell models fails from the first frame, while the simulator and the sign-off's gate simulation pass. A design fault behind it would reach silicon unseen.
     - serious until explained
     - Not a design fault: Verilator builds the kit's scan flop model (an edge table) as a blocking update, so a flop can take its driver's new value in the same edge. With plain flop models the twelve runs pass in Verilator. No RTL change.
     - runs/verilator_gatesim.rst
   * - 22
     - The flow extracted the routed layout with the layout tool's own extractor and without the cut layers' resistance, while sign-off extracts with OpenRCX and the vias' resistance. Its SPEF fed the skew check, the committed Liberty, the SPEF of the views and the ECO's repair, and read 4.5 ps less setup slack at func SS, 13.0 ps less at func FF (m_axis_tdata[90]) and about 2 ps more hold at FF than sign-off on the same layout. Skew was quoted three ways (33.3, 35.3 and 35.4 ps).
     - moderate
     - make extracts every layout with OpenRCX and the vias' resistance from the kit's layer RC file, and times each mode and corner in a session of its own. The skew check, the views and the ECO read that extraction. Skew and insertion delay are given once, per corner, over every register and memory clock pin.
     - make agreement: within 0.75 ps of sign-off at every mode and corner on the frozen layout; on the ECO layout 5.44 ps apart at func SS at release 1.1, mended by row 37 (runs/extraction.rst)
   * - 23
     - The ECO's hold repair padded 114 endpoints that met its margin, since the layout tool pads narrow hold endpoints unless told not to. One cell on the coefficient memories' chip enable took the memory broadcast from +52.4 to +31.2 ps of setup, the block's worst path. Its six scenes were timed on the layout tool's extraction.
     - moderate
     - The ECO first times the frozen layout at the updated RC one mode and corner a session, with OpenRCX, and repairs only endpoints under 10 ps of setup or 6 ps of hold, without padding. Hold cells keep setup above the setup margin.
     - make eco (eco_summary.txt), make check-frozen, the ECO trial at a 20 ps hold margin, runs/eco.rst
   * - 24
     - scan_en was held by case analysis in both modes, so the step from shift to capture was never timed. Timed in shift mode, the release 1.0 layout missed hold by 10.2 ps at FF at u_reset_tel.sync1/SE, on a short path from the port.
     - serious
     - Shift mode times scan_en as data against both clocks, with 1.0 ns outside the block. The crossing bounds start at registers, so scan_en is not held to them. The flow repairs hold in shift mode after each functional hold repair.
     - sign-off setup and hold in shift mode at SS, TT and FF, build/dcu/timing, runs/scan_enable.rst
   * - 25
     - The scan ports' budgets were stated four ways: 0 to 1.0 ns in functional mode in the integration notes, 1.0 ns in shift mode in the interface notes, the stream ports' budgets by the sign-off configuration's comment, and 1.0 ns by its entries.
     - minor
     - Every scan port has 1.0 ns outside the block in both modes, in the constraints, both sign-off configurations and the notes. Functional mode checks only the hold of scan_in and scan_out.
     - sign-off sdc check against the scan_* entry in both modes
   * - 26
     - The README said the global-route overflow was cut from 248 tracks to 1 at its causes, but much of the drop came from a lower global-route reserve on M4 to M7, and the router still read 108 to 121% of fillable capacity beside the column tables.
     - minor
     - The record and the README split the drop into its placement and reserve parts and give the track use that the detailed route leaves, by layer, in the band and beside the column tables.
     - make track-use, runs/congestion.rst
   * - 27
     - CI linked build/ to one cache folder that persisted between runs, so a stage whose stamp matched was taken from an earlier run and CI never started empty.
     - moderate
     - Each CI run makes a new, empty build folder and removes it at the end.
     - .ci/run
   * - 28
     - The integration notes said that the 3% IR-drop limit is shared between the block and its parent, with no share, where the specification's limit is the block's.
     - minor
     - The notes give the block's own drop from its M9 pins, the grid that carries it and what the parent must supply, and nothing more.
     - sign-off ir check, doc/integration.rst

A reading of release 1.0 as chip integration would take it found rows 22
to 28. The review of the clock structure change gave rows 29 to 35, and
its scan-enable finding is row 24.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 29
     - The specification gave the lane gates no enable for store and table accesses, which happen only outside a frame, while the lane clocks are off. Read as written, no bank or table could be loaded.
     - serious as written
     - The specification gives each gate's enable. A lane gate is also enabled while a store or table packet is in progress (the configuration unit's memory window, as the RTL already does). No RTL change.
     - every bench run, which loads the coefficient store by packets before its first frame, and test=config, which reads banks and tables back
   * - 30
     - The registers that the units table calls ungated (telemetry reader, clk_core reset synchronizer, configuration unit) were on no named gate. Read literally they hang from the entry buffer, some 350 ps ahead of the gated branches.
     - moderate
     - The specification names the gate of every unit. These registers are on the always-enabled centre gate, the input stage and west bus pipe on the west gate, the output stage and east bus pipe on the east gate.
     - check-skew over every clk_core register and memory clock pin at SS, TT and FF
   * - 31
     - The ECO keeps the tree, but no clock budget was given for it: the update's capacitance moves the insertion delay and the skew, and with them the mean arrival that the port budgets count from, while the integration notes gave one set of figures.
     - moderate
     - The ECO holds the clock network's nets and cells. Skew and insertion are measured on both layouts at every corner, and the integration notes give both.
     - check-skew and check-skew-eco, the sign-off frozen check (clock_tree), doc/integration.rst
   * - 32
     - The plan quoted +18.5 ps of setup after extraction at SS, below its own 20 ps reserve for the ECO, from a layout of an older commit.
     - moderate
     - The figures in the plan and the notes are those of the release layouts, and the reserve is checked on the frozen layout with the updated rules before the ECO.
     - build/eco/before (the frozen layout at the updated RC), runs/eco.rst
   * - 33
     - Hold was shown at SS only, where the fast corner and shift mode decide it, so the cost of hold across gate branches and scan hops was not known.
     - moderate
     - The flow and sign-off give setup and hold for both modes at SS, TT and FF, side by side.
     - make agreement, runs/extraction.rst
   * - 34
     - Chain 31 cannot be a clock domain's own chain and balanced with the others: the clk_tel domain has 164 flops against about 570 a chain.
     - minor
     - The specification says that chain 31 holds exactly the clk_tel flops and chains 0 to 30 are balanced over the clk_core flops.
     - check-scan (chain lengths and clocks)
   * - 35
     - The comparison of the trunk with the tree through the gates explained the idle-power difference by the always-enabled branches, which cannot carry it: the two layouts also differ in their timing repair.
     - minor
     - The specification says that each column is a whole layout, and that skew, setup and hold decided the choice.
     - runs/clock_structure.rst
   * - 36
     - The ECO's sign-off compared the ECO layout with the frozen one as two DEF files. When the ECO changed no cell the files were equal byte for byte, the frozen check stopped ("frozen.start is the final layout itself"), and the goals cells_moved and cells_removed were never measured; three tool rows and an own stand-in covered the gap.
     - moderate
     - The sign-off cannot read the layout tool's databases ("incompatible database schema revision 0.139 > 0.129"), so both configurations name the DEF that each stage writes beside its database, and runs/eco.rst says which files each one reads. The ECO now changes the layout for the crosstalk bound (row 38), so the check compares two different files; the tool rows are gone, and make check-frozen has left make signoff.
     - the sign-off's frozen check and goals on the ECO layout (signoff-eco-3), runs/eco.rst
   * - 37
     - The flow and the sign-off read the same SPEF, constraints and libraries, yet the flow read the ECO layout's worst setup endpoint (g_lane[2] bank 2, addr_in[6]) 11.9 ps below the sign-off and hold endpoints up to 29 ps below. The ECO decides by the flow's timing.
     - moderate
     - The layout tool's timer reads two inputs of one gate that carry the same signal as switching together, which made an AOI322 whose A2 and A3 share a net 11.8 ps slower on that path and others faster on hold; the sign-off reads each input on its own. The flow's timing sessions, the ECO and the views now read them as the sign-off does (the tools' timer file). Paths from and to ports stay apart by up to 44 ps, since the two timers take a reference pin's arrival from opposite sides; they are listed with that figure.
     - make agreement (worst slacks, and every register and memory endpoint within 2 ps), make path-compare, runs/extraction.rst
   * - 38
     - Neither the sign-off nor the project analysed crosstalk, although half of the wire capacitance is coupling and M6 over the column tables uses 68 to 88% of its tracks.
     - moderate
     - make crosstalk times both layouts with each coupling capacitance counted twice at SS and left out at FF, one mode and corner a session, and lists the nets with the largest coupling share. Hold under the bound went negative at 11 input-stage registers behind s_axis_tdata; the ECO puts a delay cell in front of each, since less coupling cannot add hold delay. Setup under the bound stays negative and is listed in the README as an estimate.
     - make crosstalk (xtalk-1), runs/crosstalk.rst
   * - 39
     - At full telemetry rate in idle every word opened all three unit gates for two cycles, so the 4,470 registers behind them ran 30% of the time, about 1.4 mW of idle power against the limit of 1.0 mW.
     - moderate
     - The telemetry reader has a gate of its own, opened by its own terms and by the unit enable (arming clears its shutter flag). A word in idle wakes only the reader.
     - make lockstep (every port against release 1.2, telemetry sets included), make gate-idle, check-power
   * - 40
     - The plan expected 0.7 mW of idle power, below its own floor: 0.80 mW of release 1.2's idle power lay outside the three gated branches, and the always-on branch adds to it.
     - minor
     - The specification expects 0.85 to 0.9 mW at TT and gives the parts.
     - check-power, make power-branches on both layouts
   * - 41
     - The unit enable gathers terms from the whole band, from the east edge to the west gate, in about 430 ps at SS, and no budget or report covered the clock-gating check.
     - moderate
     - The specification gives the budget, and the gates' enable checks are read in the layout's timing at every mode and corner, frozen and ECO.
     - make layout and make eco timing (clock-gating checks among the endpoints), sign-off slack
   * - 42
     - The new always-on branch has 16 registers spread from the west to the east edge, a wire-dominated branch balanced against branches of thousands of cells, and no skew figure covered it.
     - moderate
     - Skew is measured over every register and memory clock pin, the always-on branch included, at every corner on both layouts. Three local always-on gates remain the fix if the branch sets the skew.
     - check-skew on both layouts
   * - 43
     - The reset-length derivation counted a round trip of the cross reset (about 2 x (3 + 3) cycles of the slower clock) that the stated minimum of 8 clk_tel cycles does not cover.
     - minor
     - Text corrected: the cross reset only has to be high for one edge of the other clock, and nothing has to come back within the reset. The minimum is unchanged.
     - test=reset_both (minimum length, random starts), the new reset sets
   * - 44
     - A start marker inside a frame leaves about 50 cycles after its acceptance, against the fixed latency of 8, with m_axis_tready high (release 1.0 behaviour).
     - moderate
     - Fixed at release 3.2: the marker is at once beat 0 of the next frame and leaves L cycles after its acceptance. From release 3.3 that frame is armed at the marker from terms formed ahead, and each lane forms the marker's offsets from the coefficient word of index 0 kept from its fill, then fills its queue again from index 1 (section "Frame sequencing").
     - test=malformed, test=stalls (the locked bench holds the marker to L = 8); make lockstep with the change carried into release 2.1
   * - 45
     - A beat can complete its handshake at the first edge of the internal reset, with ready registered from the state before the reset, and is then cleared (release 1.0 behaviour). It breaks the specification's rule that no port accepts a transfer while the logic behind it is in reset.
     - moderate
     - Kept in the frozen RTL, which release 2.0 froze. Fixed in the hand-off of release 2.1 by a functional ECO in metal only: ready is cleared on rst_next, the reset tree's first register, as well as on rst (section "Reset-entry ECO"). The locked bench still counts a beat taken at that edge as lost, which it only is on the frozen layouts.
     - test=reset_core, test=reset_both; eco/tb/dcu_reset_entry_tb.sv (test=reset_entry, fails on the frozen RTL); fault revert_reset_entry; make lockstep-reset
   * - 46
     - The enable was described as an OR of register outputs, while some terms are compares of registers; the error term was ambiguous; the always-on gate's constant enable and the sideband registers behind gates were not explained.
     - minor
     - The specification says that the enable's cone holds registers only, with no port and no latch, defines the error term as the one-cycle copy, and says that synthesis keeps every gate and why the sideband outputs may sit behind gates.
     - make lockstep
   * - 47
     - That no register behind the gates changes while its enable is low was stated, not shown.
     - moderate
     - Release 1.2 and release 2.0 are simulated side by side on every vector set, and every port is compared at every edge.
     - make lockstep
   * - 48
     - The planned AND2 in front of the ready register's D pin lands on the input path from s_axis, the block's tightest port path (+45 ps at release 2.0, +25.9 ps on the first release 2.1 draw), and an AND2x2 costs 23 to 51 ps at SS with its wire. A metal-only ECO cannot repair it.
     - serious
     - The patch goes on the one gate pin where synthesis folds rst into the ready register's cone, so the data paths keep their cells. The script picks AND2 or OR2 from the senses it traces.
     - the reset-entry ECO's timing and sign-off (runs/reset_eco.rst)
   * - 49
     - No spare flop could serve a fix to a register on the always-on branch or on clk_tel, and a gated spare flop taken into use needs its change condition in the gate's enable. The plan also said every spare output is open, while the flops' QN drives the chain.
     - moderate
     - One spare flop of the input and output stages is on the always-on gate, one of the notch on clk_tel (chain 31 has 165 flops). The specification says that a fix that takes a gated spare flop adds its condition to the gate's enable, and that the flops' outputs drive the chains.
     - make check-scan; runs/spares.rst
   * - 50
     - The count of 0.9% included the tie cells, and the area was overstated (61.8 um2 of row, not 75).
     - minor
     - The specification gives 483 spares (0.73%), 588 cells with the ties and 62 um2, and says that the derivation sets the count below 1%.
     - runs/spares.rst
   * - 51
     - The new path's budget left out the skew between the notch and the west end and OCV, and tree1 (an SDFH) on a 100 um first segment would give an edge of about 270 ps at SS.
     - minor
     - The budget names both, and the script takes the first repeater within 30 um of tree1.
     - the reset-entry ECO's timing (runs/reset_eco.rst)
   * - 52
     - The interface note's reset windows disagreed with its rule that control outputs are 0 in reset: m_axis_tvalid is still high at E5 with a beat registered at E4, and the dropped beats were not stated.
     - minor
     - The note gives each output's window, says when a value is "at" an edge, and which accepted beats are lost.
     - eco/tb/dcu_reset_entry_tb.sv
   * - 53
     - The reset-entry bench can pass on the frozen RTL for entries in ARMING, where release 2.0's ready is low except in the cycle of the start beat.
     - minor
     - Not changed. The bench fails on the frozen RTL in FRAME at every entry, and the requirement is that it fails on the frozen RTL, not in each state. Entries in ARMING reach the start beat's acceptance at E5 in some seeds.
     - make reset-entry
   * - 54
     - A swap of Vt or a flip in place keeps the footprint and may count as none of cells added, removed, moved or resized, while it changes the implant layers.
     - minor
     - The ECO script compares every cell, fill included, by master, place and orientation and stops on any change. The sign-off's base_layers check compares the same.
     - flow/reset_eco.tcl; the sign-off's frozen check
   * - 55
     - The grade's full-load limit of 61.4 mW was not derived in the plan, and the plan's section "Power" still held full load within 1% of 52.53 mW, which the grade's 58.4 mW estimate breaks by 11%.
     - serious
     - The plan derives the grade's limit (52.60 mW x 1.5 / 1.35 at the same energy per frame, plus 5%) and says that the 1% rule held release 2.1's ECOs to their frozen layout. Power is measured on the grade's layout at 666.6 ps.
     - make check-power and the sign-off's power check of signoff/dcu_1500.toml
   * - 56
     - The column-order assertion would fail falsely after a frame cut short or a reset in mid-frame, since columns read ahead for pixels that never come stay marked, and the next frame reads them first.
     - serious
     - The marks are cleared by the internal reset and when arming flushes the queue, a pixel clears its mark when it passes the write stage whether or not it writes, and the filler issues no read past index 10,239.
     - test=malformed, test=reset_core and test=reset_both (seeds 1 to 3), with the assertion active; make column-check, where columns that recur every 4 beats must fire it
   * - 57
     - Folding the reset-entry fix into rtl/ and changing the flow means that the head of the repository no longer rebuilds release 2.1's three databases.
     - serious
     - Release 3.0 built one grade. From release 3.1 both grades build from the head of the main line with one flow (section "Two grades"): the 1.35 GHz grade as a new tape-out of the current RTL with its own frozen layout and kit-update ECO, and the 1.5 GHz grade. Release 2.1's frozen design and ECOs still rebuild from commit cd38423, which the README names.
     - make signoff (three layouts, three sign-offs); the README's rebuild of release 2.1 (runs/grade_trial.rst)
   * - 58
     - The tree builder's gate cloning also copies unit gates, whose clones sit on the ungated trunk, so the always-on part of the tree grows and idle power rises.
     - minor
     - Cloning is dropped. Measured, it met the skew aim but took full load over the grade's limit (about 2.5 mW more clock power), and holding the unit gates out of it made the tree builder add about 300 clock buffers. The skew aim stays open at SS.
     - make check-power; runs/grade_trial.rst (grade-3 to grade-8)
   * - 59
     - "Integration does not change" claims too much: insertion delay, full-load power and the reset's minimum length in ns all change with the grade.
     - minor
     - The plan lists what changes, the integration notes give the grade's figures, and the pin check covers the supply pins.
     - make check-pins; doc/integration.rst
   * - 60
     - The crosstalk routing rule had no criterion and no next step if double spacing leaves the broadcast negative under the bound.
     - minor
     - The aim is no negative endpoint under the bound, reported before and after as an estimate. The next step is a layer change of the broadcast to M6 and M7.
     - make crosstalk (runs/crosstalk.rst)
   * - 61
     - The run-ahead claim gave the filler's latency of three cycles, not the run-ahead distance, and no queue depth.
     - minor
     - The plan gives the queue depth (8), the write-back 5 cycles after the pixel enters the lane, and the sum of 13 beats against the recurrence of 40.
     - the column-order assertion in every bench run
   * - 62
     - The crosstalk-bound hold pads had three rules in the plan, took setup slack down to 40 ps without the stage's margin, and an endpoint missing from a session's timing (a D pin timed only in shift mode) read as unlimited setup, so an HB4 could take 100 ps of func setup in the last stage, after which nothing repairs.
     - serious
     - One rule for the last stage and the ECO (flow/bound_hold.tcl): the smallest HB cell that covers the deficit, else the largest that the worst setup slack over both modes and three corners can take, with the cell's SS delay at a slow slew plus 20 ps; an endpoint missing from the timing counts at 100 ps, the listing's bound. Endpoints left are reported.
     - each layout's reports/final_repair.txt and eco_crosstalk_hold.txt; the flow's timing after the last stage; make crosstalk before and after (runs/two_grades.rst)
   * - 63
     - The 1.35 GHz frozen layout is laid out from the current RTL and scripts, not from release 2.1's frozen design, and a later change of a shared script reshapes it.
     - serious
     - Not changed: release 3.1 is a new tape-out of the 1.35 GHz grade, frozen at this release, and the ECO's [frozen] reference is the frozen layout that the same run builds. After a release a change to the grade is made as an ECO. Release 2.1's frozen design and its ECOs rebuild from commit cd38423.
     - the release run from a clean checkout (three layouts); the README's rebuild of release 2.1
   * - 64
     - The 1.35 GHz grade's full-load limit of 55.2 mW takes over the 5% that the 1.5 GHz limit grants for the shorter period, and is 4% over release 2.1's 53.06 mW, with no measured reason.
     - serious
     - Kept as a budget of the plan, not of the specification, which limits idle power only (15% of full load and, from release 2.0, 1.0 mW). The measured full load of each layout and its difference from release 2.1's 52.60 mW are recorded with their cause. The integration figure of the 1.5 GHz grade is corrected to 15.2% over release 2.1.
     - make check-power on the frozen and ECO layouts (runs/two_grades.rst)
   * - 65
     - The plan's CI paragraph ran the layout checks on the ECO layout only, leaving the frozen and 1.5 GHz layouts without the early sign-off, the floorplan and scan check and the fail conditions of CI.
     - serious
     - CI runs the early sign-off, the floorplan and scan check and the sign-off's layout checks on the frozen and the 1.5 GHz layouts, and the same with the frozen check on the ECO layout; the plan now says so.
     - make ci (three streams)
   * - 66
     - The frozen layout's margins (20 ps at SS, SLVT 24%) had no check, and the ECO's rules let a resized frozen cell be legalized, which moves it and stops the ECO.
     - minor
     - make check-margins holds the frozen layout to 20 ps at func SS on every path and SLVT at most 24%. The ECO resizes only within a footprint, removes no buffer, rebuilds no logic, and locks every frozen cell while new cells are legalized.
     - make check-margins and its planted fault margin_short; the ECO's change report (0 moved, 0 removed)
   * - 67
     - The period has three sources (make, the sign-off vars, the design file), and the checks that run once run at one clk_tel to clk_core ratio; the enable path's budget was given at 740.7 ps only.
     - minor
     - The sign-off's constraint check holds each mode's period to the locked limits and its bench check holds the benches to the design file; CI checks designs/dcu_1500.json against design.json. The 1.5 GHz sign-off runs the locked bench, wake-up and reset-entry sets at 666.6 ps, so both ratios run. The enable path's budget is given for both grades.
     - signoff/dcu.toml and signoff/dcu_1500.toml (sdc, bench); make ci-function
   * - 68
     - Static IR drop and equivalence were listed among the own checks, and the third stream of make signoff could start a third sign-off.
     - minor
     - IR drop is the sign-off's check and is taken from it; equivalence of each routed netlist is the project's own proof with the equivalence tool, beside the sign-off's. The own-check stream starts no sign-off. Peak memory per stream was not recorded.
     - make signoff's step logs
   * - 69
     - The hand-off left out the frozen database and a record of the update's timing change, and the constraints read the period from a variable that integration would not have.
     - minor
     - The frozen layout is built and signed off by make signoff (signoff/dcu.toml), the update's timing change by path class is recorded, and the hand-off constraints are written by the timer with the period as a value.
     - views/1350/dcu_func.sdc and views/1500/dcu_func.sdc (create_clock with the period); make eco-timing (runs/two_grades.rst)
   * - 70
     - The skew aim of 35 ps read as a verdict on every layout, and the section on two grades left placement out of the ECO's [frozen] table.
     - minor
     - The aim is a figure, listed in signoff/pending where missed; the [frozen] table keeps placement, which covers the macros.
     - make check-skew; signoff/dcu_eco.toml
   * - 71
     - The pin check and the lockstep read release 2.1's abstract and RTL from the history, so a shallow checkout cannot run them.
     - minor
     - Not changed: the repository is used as a full clone, as CI's checkout is; the README says that both targets need the history.
     - make check-pins and make lockstep in CI
   * - 72
     - Release 3.2 changes the RTL while the plan froze the 1.35 GHz grade at release 3.1 and allowed later RTL changes to reach it only as an ECO; the change needs about 300 registers, far beyond the spares (two flops a cluster).
     - blocking
     - Release 3.2 is a new tape-out of both grades: the 1.35 GHz grade is frozen again from the new RTL, its kit-update ECO runs again on it, and all three layouts are signed off again (section "Two grades").
     - make signoff (three layouts, three sign-offs)
   * - 73
     - A marker right after a frame's first beat, or 100 beats into it, leaves columns marked in flight, so the column-order assertion fires when the refill reads entry 1 or 21.
     - moderate
     - A restart clears the marks as arming does. The refill's read of a column that the short frame has yet to write is harmless, since row 0 takes only R from it, which the pixel path never writes.
     - test=malformed, test=stalls; make column-check (the assertion still fires on a short recurrence)
   * - 74
     - The lockstep with release 2.1 and the plan's port comparison must differ after a short-frame marker and where m_axis_tready is low with nothing to send.
     - moderate
     - Both changes are carried into release 2.1's RTL as patches for the lockstep (tests/lockstep), so they are the only differences allowed; without either patch the stall and short-frame runs fail.
     - make lockstep (23 runs from release 3.3)
   * - 75
     - A frame opened by a marker inside a frame gets no filter step and no terms of its own, against the requirement that the basis unit filters the temperatures once per frame; a shutter word in the short frame makes the frame after the next one the shutter frame.
     - moderate
     - Kept at release 3.2. Fixed at release 3.3: the basis unit publishes the next frame's terms ahead during every frame, the marker commits them with the snapshot and the shutter flag, and the bounds for the telemetry words and register writes that this arming takes are stated (section "Frame sequencing").
     - test=restart (temperatures, registers and a shutter word changed inside short frames; fails on release 3.2's RTL); the locked vector sets are unchanged by the new rule
   * - 76
     - A frame opened by a marker spans 10,257 cycles from its first to its last pixel beat (20,495 at 4 lanes), since the input waits 17 cycles while the lanes refill, against one pixel per lane per cycle.
     - minor
     - Stated as an exception in section "Frame sequencing"; a short frame is an error case. Keeping more entries of the fill would shorten the wait at some 1,800 registers; not done.
     - test=malformed (frame time of the well-formed frames unchanged)
   * - 77
     - Texts contradicted the change: register writes "at the next frame", the wait states without RESUME, acceptance every cycle inside a frame, the stop register's reason in the always-on table, the kept entry without R, the 17 edges not derived.
     - minor
     - Texts corrected in sections "Frame sequencing", "Output stall and the stop loop" and "Clock gating in idle". The reset-entry bench does not enter a reset during RESUME (unchecked, listed).
     - reading of the plan
   * - 78
     - The latency reads one cycle below the limit of 9, while counted from transfer to transfer a beat is taken 9 cycles after its acceptance.
     - minor
     - Both counts are stated: 8 register stages, taken 9 cycles after acceptance, which the locked bench counts as 8 cycles between the transfers and holds to 9.
     - test=workload (latency_cycles)
   * - 79
     - A sink that raises m_axis_tready only after it sees m_axis_tvalid is served in bursts of 13 beats every 27 cycles, and every beat is then taken 10 cycles after its acceptance.
     - minor
     - The integration notes say that full rate and the fixed latency need m_axis_tready high before m_axis_tvalid rises.
     - not run for this sink; make sink runs a sink that raises m_axis_tready in the cycles in which m_axis_tvalid is high (10 runs from release 3.3)
   * - 80
     - The clock table enabled the basis unit's gate during arming only, so the passes that form the next frame's terms inside a frame could not run, and a marker would commit the arming's terms again.
     - serious
     - The basis gate is enabled during arming, and inside a frame whenever a pass runs or is due and at a marker's commit (section "Clocks"); the full load is measured again on every layout.
     - test=restart on the RTL and on the netlists (the sign-off's bench); make check-power
   * - 81
     - A pass that starts at the edge of a commit would step from the states before the commit, and no later pass would replace it, so the next marker would commit a frame one filter step behind.
     - moderate
     - No pass starts at a commit's edge; the commit marks the published pass as old, so the next pass starts one edge later from the committed states (section "Frame sequencing").
     - rtl/dcu_basis.sv (the pass start excludes the commit, read); the assertion a_commit_fresh (a commit takes a pass published since the last one). No run times a word to the commit's edge.
   * - 82
     - A shutter frame that a marker cuts short gets no drift update, and the frame that the marker opens finds the flag already consumed, so the shutter event is lost.
     - moderate
     - The frame that a marker opens takes over the shutter state of the frame that it ends. A shutter word at the consuming edge stays pending, as at every arming.
     - test=restart (a shutter frame cut short by a marker, then a full frame that calibrates)
   * - 83
     - The plan put the change at some 300 registers in the lanes; the kept coefficient word and residual alone are 49 bits a pixel.
     - minor
     - The counts are taken from synthesis and given in section "Two grades".
     - synthesis report (registers)

The bench runs only the 8-lane build, because a bench may not override
parameters, so the 4-lane build is synthesized but not simulated. Every
finding has a fix. One covering run leaves a miss, listed in the README as
an estimate: setup under the crosstalk bound (row 38).
