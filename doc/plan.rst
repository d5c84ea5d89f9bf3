DCU implementation plan and specification
=========================================

The drift compensation unit (``dcu``) corrects one thermal sensor channel of
320 x 256 pixels for a shutterless camera. Raw pixels arrive eight to a
128-bit AXI4-Stream beat on ``clk_core``. Each pixel loses an offset that is
evaluated per pixel from a 39-bit coefficient word and three per-frame
temperature terms, and a per-column residual. The result is saturated and
leaves in order on a second 128-bit stream. While a frame passes, the lanes
gather edge-gated column statistics, and after the frame the drift estimator
updates every column residual from the blind rows and those statistics, and
blends it toward the last shutter calibration. Telemetry arrives on its own
clock, ``clk_tel``.

The block is hardened flat as one level, ``dcu``, on ASAP7 in two speed
grades, both closed at the slow corner (SS, 0.63 V, 100 C) and built from
one checkout (section "Two grades"). The 1.35 GHz grade runs clk_core at
740.7 ps. Its layout is built and frozen on the installed kit and then
takes the late kit update by ECO, and the ECO layout is the hand-off
(sections "Late kit update" and "Spare cells"). The 1.5 GHz grade runs at
666.6 ps and is built on the updated kit from synthesis on (section "Speed
grade of 1.5 GHz"). Release 2.1 was the 1.35 GHz grade alone, with the
reset-entry ECO of section "Reset-entry ECO", whose fix is now in the RTL.
The ports, packets and registers are specified in the interface notes. This
document is the specification of the function, the pipeline, the floorplan
and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - input stage
     - ``dcu_ingress``
     - clk_core
     - registers the s_axis beat at the west edge, parses TUSER and TLAST, counts beats and rows, splits pixel beats from configuration packets, drives s_axis_tready
   * - distribution
     - ``dcu_bus_pipe``
     - clk_core
     - two registered stages that carry each beat from the west edge to all lanes in the same cycle
   * - lane (x LANES)
     - ``dcu_lane``
     - gated clk_core
     - run-ahead queue of offsets and column words, coefficient read with the five-way bank select, polynomial, subtraction, saturation, edge-gated column statistics
   * - coefficient bank
     - ``dcu_coef_bank``
     - gated clk_core
     - wrapper of one fakeram7_2048x39
   * - column table
     - ``dcu_col_table``
     - gated clk_core
     - wrapper of one fakeregfile_64x64
   * - gathering
     - ``dcu_bus_pipe``
     - clk_core
     - two registered stages from the lanes to the east edge
   * - output stage
     - ``dcu_egress``
     - clk_core
     - output register, output queue, the stop signal returned to the input stage
   * - configuration
     - ``dcu_config``
     - clk_core
     - registers, packet decoding, store and table access, status and error flags, frame sequencing
   * - basis unit
     - ``dcu_basis``
     - gated clk_core
     - filters die and housing temperature once per frame and forms the three terms
   * - drift estimator
     - ``dcu_drift``
     - gated clk_core
     - after each frame, updates every column residual and the shutter calibration
   * - telemetry receiver
     - ``dcu_telemetry``
     - clk_tel, clk_core
     - captures tel_data, four-entry asynchronous FIFO, newest temperatures and sticky shutter flag; the write-pointer and reset synchronizers run on the always-on branch
   * - wrappers
     - ``dcu_icg``, ``dcu_sync``, ``dcu_reset_sync``
     - both
     - clock gate, two-flop synchronizer, reset synchronizer

The sizing parameter is ``LANES``, 8 as built. The RTL also elaborates
at 4, and stops with an elaboration error at any other count, because only
8 and 4 map every pixel of a beat to a lane. The macro count does not depend
on LANES: every pixel has one coefficient word and every column one table
entry, so a lane owns 40/LANES coefficient banks and 8/LANES column tables.

Synthesis of the release 2.0 RTL gives 52,807 cells at 8 lanes (8,419
um\ :sup:`2`, 17,842 registers, 1,610 clock gates), and the routed block has
66,418 with scan, the clock trees and the repair buffers (run final-7), and
66,426 after the ECO (run eco-5). At release 2.1 the frozen layout has
66,972 with its 588 spare and tie cells (run final-8), and 66,977 after the
kit-update ECO (eco-6) and after the reset-entry ECO (reset-1). The
patched copy of the RTL synthesizes to 52,884 cells. That is the block's
size. The requirements' estimate of about 80,000
cells at 8 lanes was an estimate, and nothing is added to reach it.

Pixel order and lane mapping
----------------------------

A frame is 10,240 pixel beats. Beat ``b`` (0 to 10,239) holds row
``r = b / 40`` and pixels of columns ``c = 8 (b mod 40) + i`` for pixel
``i`` = 0 to 7 in tdata bits ``[16i+15:16i]``. Rows 0 to 3 are the
shielded blind rows, rows 4 to 255 are scene rows.

At 8 lanes, lane ``k`` takes pixel ``k`` of every beat, so it owns columns
``k, k+8, ... , k+312`` and the lane's pixel index is the beat index ``b``.
Its coefficient for beat ``b`` is in bank ``b / 2048`` (0 to 4) at address
``b mod 2048``, and its column word for beat ``b`` is entry ``b mod 40`` of
its table.

At 4 lanes, lane ``k`` takes pixels ``2k`` and ``2k+1`` of a beat, using
the banks and table that lanes ``2k`` and ``2k+1`` own at 8 lanes, with one
five-way select for each pixel. The input accepts a beat every other cycle,
so a frame's 10,240 pixel beats take 20,480 cycles of the input, accepted
exactly two cycles apart while the source keeps up, 20,479 cycles from the
first to the last, both counted. As built, each of the two pixels has a full
slot of its own (coefficient read, polynomial, correction and statistics),
so the 4-lane build has the same arithmetic as the 8-lane one and is no
smaller: it synthesizes to 51,761 cells. A lane that shares one slot over
two cycles, which would halve the arithmetic, is not built. The 4-lane
build is synthesized but not simulated.

Global indices, which do not depend on LANES:

* pixel index ``p = 8 b + i`` (0 to 81,919) addresses the coefficient store.
  Pixel ``p`` is in the bank group of lane ``p mod 8`` at 8 lanes, bank
  ``(p / 8) / 2048``, address ``(p / 8) mod 2048``.
* table index ``j = 64 t + e`` (0 to 511) addresses the column tables, with
  table ``t`` = 0 to 7 and entry ``e`` = 0 to 63. Column ``c`` has its
  column word in table ``c mod 8``, entry ``c / 8`` (0 to 39). Entries 40 to
  63 of each table hold the shutter calibration (entries 40 to 49, four
  columns to an entry) and are otherwise unused.

Arithmetic
----------

Every shift to the right is arithmetic and rounds toward minus infinity.
``sat_n(v)`` clamps a signed value to the n-bit two's complement range, and
``clamp(v, 0, 65535)`` to the unsigned 16-bit range.

Coefficient word (39 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 38:27
     - C0, constant
     - signed 12
   * - 26:18
     - C1, die term
     - signed 9
   * - 17:9
     - C2, square term
     - signed 9
   * - 8:0
     - C3, housing term
     - signed 9

Telemetry and terms
~~~~~~~~~~~~~~~~~~~

A telemetry word holds the die temperature in bits 13:0, the housing
temperature in bits 27:14 (both unsigned, in sensor counts), and the shutter
event flag in bit 28. Bits 31:29 are ignored.

At each frame's arming the basis unit filters both temperatures with a
first-order IIR filter in Q14.4 (18 bits unsigned):

* ``F = T << 4`` at the first arming after a clk_core reset (the filter is
  seeded),
* ``F = F + (((T << 4) - F) >> a)`` afterwards, with ``a`` from FILTER
  (3 bits, die and housing each).

``T`` is the newest temperature that had reached clk_core when arming began,
0 before any telemetry word arrived. The terms are then:

* ``T1 = sat_12((Fdie >> 4) - DIE_REF)``
* ``T2 = min((T1 * T1) >> 10, 2047)``
* ``T3 = sat_12((Fhousing >> 4) - HOUSING_REF)``

Offset and correction
~~~~~~~~~~~~~~~~~~~~~

For a pixel with raw value ``x`` (unsigned 16), coefficient word C and the
column's residual ``R`` (signed 14, Q10.4):

* ``P = C1 T1 + C2 T2 + C3 T3`` (signed, 23 bits are enough)
* ``offset = (C0 << 2) + (P >> 6)`` (signed 17)
* ``u = clamp(x - offset, 0, 65535)``, the offset-corrected value
* ``y = clamp(x - offset - (R >> 4), 0, 65535)``, the output pixel

Column word (64 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - 13:0
     - R
     - signed 14, Q10.4
     - residual column offset
   * - 31:14
     - B
     - unsigned 18
     - sum of ``u`` over the four blind rows
   * - 45:32
     - A
     - signed 14, saturating
     - sum of ``g >> 2`` over gated scene pixels
   * - 53:46
     - N
     - unsigned 8
     - count of gated scene pixels
   * - 63:54
     - V
     - unsigned 10, saturating
     - sum of ``|g| >> 3`` over gated scene pixels

A calibration entry (table entry 40 + m, m = 0 to 9) holds the calibration
``K`` (signed 14, Q10.4) of the columns with entry ``4m + s`` in bits
``16 s + 13 : 16 s`` for s = 0 to 3. Bits 15:14 of each slot are written as
zero.

Column statistics
~~~~~~~~~~~~~~~~~

For each pixel the lane reads the column word once ahead of the pixel and
writes it back once. ``g = y - y_left`` is the difference between the pixel's
output and the output of its left neighbour in the same row (column c - 1).
A scene pixel is gated in when ``c > 0`` and ``|g| <= EDGE_THR``.

.. list-table::
   :header-rows: 1

   * - row
     - written back
   * - 0
     - R kept, ``B = u``, ``A = 0``, ``N = 0``, ``V = 0`` (the first write of a frame replaces the statistics)
   * - 1 to 3
     - ``B = B + u``, others kept
   * - 4 to 255, gated in
     - ``A = sat_14(A + (g >> 2))``, ``N = N + 1``, ``V = min(V + (|g| >> 3), 1023)``
   * - 4 to 255, gated out
     - unchanged

At 8 lanes the left neighbour of lane k's pixel is lane k - 1's pixel of the
same beat, and for lane 0 it is lane 7's pixel of the previous pixel beat,
which the lanes keep across gaps and configuration beats. Lanes 7 and 0 are
neighbours on the die for that reason.

Drift update
~~~~~~~~~~~~

After a frame's last beat has passed the lanes, and if CTRL.DRIFT_EN is set,
the drift estimator updates every column from its column word (R, B, A, N, V)
and its calibration K, with the gains of the frame's register snapshot:

* ``Rb = sat_14(((B >> 2) - BLIND_LEVEL) << 4)``, the residual that the blind
  rows measure
* ``step_b = (Rb - R) >> KB``
* ``n = floor(log2(N))`` for ``N >= 16``. The scene step applies when
  CTRL.SCENE_EN is set, ``N >= 16`` and ``(V >> n) <= SMOOTH_LIMIT``:
  ``step_s = (((A << 6) >> n) >> KS)``, else 0
* ``R1 = sat_14(R + step_b + step_s)``
* on a shutter frame: ``K = R1``, and the new residual is ``R1``
* otherwise, if CTRL.BLEND_EN is set and the calibration is valid:
  ``R2 = sat_14(R1 + ((K - R1) >> KC))``, else ``R2 = R1``

Only R (and K on a shutter frame) is written. The calibration becomes valid
when the drift update of a shutter frame has written K for all 320 columns.
A clk_core reset makes it invalid, and no blend happens until the next
shutter frame. A frame is a shutter frame when the sticky shutter flag was set
at its arming. Arming clears the flag.

Pipeline and latency
--------------------

The coefficient read and the polynomial do not depend on the pixel value, so
they run ahead of it. Each lane keeps a queue of ready offsets and column
words for its next pixel indices. The filler reads a coefficient word (one
cycle, macro output through the five-way bank select into a register), forms
the three products (one cycle) and sums them with the constant (one cycle).
The column word is read at the same run-ahead point. A column recurs every 40
beats at 8 lanes (80 at 4), and the run-ahead distance plus the statistics
depth stays below that, so the next read of a column always sees its last
write.

A beat that is accepted at clock edge 0 is loaded into the output register
at edge L = 8:

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - unit
   * - 0
     - input register (acceptance)
     - ingress
   * - 1
     - decode register
     - ingress
   * - 2
     - distribution stage 1
     - bus pipe
   * - 3
     - distribution stage 2, at the lanes
     - bus pipe
   * - 4
     - subtract
     - lane
   * - 5
     - saturate
     - lane
   * - 6
     - gathering stage 1
     - bus pipe
   * - 7
     - gathering stage 2, at the east edge
     - bus pipe
   * - 8
     - output register (m_axis valid)
     - egress

L is 8 register stages. Counted from the input transfer to the output
transfer, a beat is taken 9 cycles after its acceptance at the earliest,
which is the specification's limit with no cycle to spare; the locked
bench counts the cycles between the two transfers (8) and holds them to
at most 9. Configuration beats
travel the same stages, so a response beat also leaves exactly L cycles
after its request beat.

Output stall and the stop loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline itself never stalls. The output stage has an output register
and a queue of 16 beats behind it. The stop signal is set at an edge at
which a beat is held on m_axis (m_axis_tvalid high, m_axis_tready low), and
cleared once the queue and the output register are empty. s_axis_tready is
registered, and the stop signal reaches it through two registers, so the
loop's reaction time is R = 4 cycles: after an edge at which a beat is held,
s_axis_tready is low from at most four edges later, and it stays low until
the queue and the output register are empty. At most L + R = 12 beats are
then in flight, which the 16-beat queue holds. The queue holds beats only
while m_axis_tvalid is high, so m_axis_tready has no effect while
m_axis_tvalid is low, and a sink may wait for m_axis_tvalid before it
raises m_axis_tready.

The fixed-latency rule, with an output's value "at" an edge being the one
that edge samples: a beat accepted at edge ``a`` is loaded into the output
register at edge ``a + 8``, so m_axis_tvalid is high at edge ``a + 9`` if
m_axis_tready was high at every edge from ``a - 4`` to ``a + 8``, and the
beat is taken there if m_axis_tready is high. With m_axis_tready always
high a frame streams at one beat a cycle, 10,240 cycles from its first to
its last pixel beat, both counted.

Frame sequencing
~~~~~~~~~~~~~~~~

The configuration unit runs the sequence IDLE, ARMING, FRAME, DRAIN, DRIFT,
IDLE, with RESUME between two frames that a start marker separates (below).
sb_busy is high in every state but IDLE.

* IDLE. s_axis_tready is low while no beat is presented. A presented beat is
  inspected before it is accepted, one cycle after it is first presented. A start of frame (TUSER = 01) starts
  ARMING. A configuration header (TUSER = 11) is accepted and its packet
  handled. Any other beat is accepted and dropped as a stray beat.
* ARMING. The lane, basis and estimator clocks open, the register snapshot
  is taken, the basis unit forms the frame's terms from the newest telemetry,
  every lane fills its queues for indices 0 onward, and only then does
  s_axis_tready rise to accept the start beat. Arming takes at most 64
  cycles and lies outside the frame's count.
* FRAME. Pixel beats and configuration packets are accepted. Register writes
  take effect at the next arming. Store and table accesses are refused with
  an error response. The frame ends with its 10,240th pixel beat.
* DRAIN. The last beats pass the lanes and their statistics are written.
* DRIFT. The drift estimator updates every column, one table read a cycle.
  It ends within 2,048 cycles of the frame's last beat (about 440 as built),
  and sb_frame_done pulses for one cycle. With CTRL.DRIFT_EN clear the state
  is left at once, and sb_frame_done pulses at the end of DRAIN.

A start marker (TUSER = 01) inside a frame, before the 10,240th pixel beat,
ends the frame as a short frame and is at once beat 0 of the next frame.
s_axis_tready is registered and high inside a frame, so the marker is
accepted. The error SHORT_FRAME is flagged, the drift update is skipped and
no sb_frame_done pulse is given. The marker passes the pipeline like every
other beat and leaves L cycles after its acceptance.

Every frame is armed, a frame opened by a marker included. The marker's
offsets are needed at the lanes four cycles after its acceptance, sooner
than a pass of the basis unit takes, so the terms of that frame are formed
ahead. The basis unit works in passes. A pass samples the newest
temperatures and the DIE_REF, HOUSING_REF and FILTER registers, steps both
filters from the committed state, forms the three terms, and publishes the
terms with the stepped filter states at one edge, six edges after its
start. A commit makes the published pass the frame's: the filters take the
stepped states, and TERMS_A and TERMS_B show the new terms. In ARMING the
sequencer starts a pass at phase 2 and commits it at phase 10, and the
lanes copy the terms at phase 12. From phase 13 of ARMING until the frame
ends, a pass starts whenever a sampled input differs from the last pass's
sample or a commit has followed it, so the published pass is never more
than 13 edges behind an input change. No pass starts at a commit's edge,
so every pass after a commit steps from the committed states.

At a marker accepted at edge a, the sequencer commits the pass published
by edge a, takes the snapshot of CTRL, EDGE_THR, BLIND_LEVEL and GAINS,
and consumes the shutter flag, all at edge a + 1, and no pass is published
at that edge. A shutter frame that the marker cuts short has had no drift
update, so it passes its shutter state on to the new frame. The arming
therefore takes a telemetry word captured at least 64 clk_core cycles
before the marker's acceptance and a register write whose header was
accepted at least 24 cycles before it. A later word or write may or may
not be taken, and one that is not is taken by the next arming. These
bounds follow from the pipeline: a write reaches its register three edges
after its header's acceptance, a pass may wait seven edges for the one
before it and publishes six edges after its start (3 + 7 + 6 = 16), and a
captured word reaches the newest temperatures within 44 edges, the bound
behind the 40-cycle rule at IDLE (44 + 13 = 57).

The input stage marks the marker with the row class RESTART. Each lane
keeps the coefficient word and the column residual R of index 0 from its
fill, which nothing changes inside a frame or between a frame and the one
that a marker opens. The input stage registers a notice of the marker at
edge a, and it crosses to every lane within the cycle. At edge a + 1 the
lane loads the kept coefficient word into the product stage's input
register, in place of the word that the filler read, and copies the
published terms. At a + 2 the product stage takes them, with the kept R,
and at a + 3 the sum stage's two offsets (without and with R) go straight
into the head register, from which the marker takes them at the subtract
stage at a + 4, as every beat takes its offsets. An assertion checks that
the head register was loaded from the sum stage at the edge before each
restart beat. The marker's column word is written back as row 0, and the
queue fills again from index 1 with the new terms. The filler's entry that
the two stages dropped lay beyond the marker and is discarded with the
queue. The refill starts one edge after the marker enters the subtract
stage (a + 5 for a marker accepted at edge a), from a register, and the
first new entry reaches the head register five edges later; an assertion
checks that no beat enters a lane in the edge after a restart beat. The
sequencer waits in RESUME for 16 cycles, so that the queues are full
again: s_axis_tready is low at the 17 edges after the marker's acceptance,
and beat 1 of the new frame is accepted at edge a + 18 at the earliest.
That frame therefore spans 10,257 cycles from its first to its last pixel
beat at 8 lanes (20,495 at 4 lanes), against 10,240 for a frame that
starts from IDLE. A pixel beat after the 10,240th is a stray beat (long
frame).

Every beat waits while the state is ARMING, DRAIN, DRIFT or RESUME. The wait applies
to every beat there, because a beat waiting at the port hides all that
follow it, and it always ends, because arming, drain, the drift update and
RESUME run for a bounded time.

Outside a frame s_axis_tready rises in the cycle after a beat is presented
and falls after each acceptance, so beats between frames (configuration
packets) are accepted at most every second cycle. Inside a frame beats of
every kind, configuration beats included, are accepted every cycle at 8
lanes and every second cycle at 4 lanes, except during RESUME.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - per lane at 8 lanes
     - word
   * - coefficient store
     - fakeram7_2048x39
     - 40
     - 5 banks, bank = beat index / 2048
     - coefficient word
   * - column table
     - fakeregfile_64x64
     - 8
     - 1 table, entries 0 to 39 columns, 40 to 49 calibration
     - column word, calibration entry

The banks and tables are written and read back only by configuration
packets, and only outside a frame. In a lane only the bank that the read
address selects has its chip enable high. The kit gives the 64 x 64 macro a
model with the wrong ports, so the project writes its own model
(models/fakeregfile_64x64.v). Its read port and write port are clocked
together, a read of the entry that is written in the same cycle returns the
old word, and the design never depends on that case. Both macros have a
typical view only, so their arcs carry a 10% derate in sign-off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - kind
     - value
   * - clk_core
     - clock port
     - 740.7 ps in func in the 1.35 GHz grade and 666.6 ps in the 1.5 GHz grade, 4.0 ns in shift; setup uncertainty 20 ps, hold 8 ps
   * - clk_tel
     - clock port
     - 5.0 ns in func, 4.0 ns in shift; setup uncertainty 150 ps, hold 8 ps; asynchronous to clk_core
   * - rst_core_n
     - reset port, active low
     - asynchronous assertion at the port, synchronized in clk_core, then a registered synchronous reset
   * - rst_tel_n
     - reset port, active low
     - the same in clk_tel
   * - func
     - mode
     - test_mode = 0, scan_en = 0
   * - shift
     - mode
     - test_mode = 1, both clocks at 250 MHz; scan_en high while shifting and low for the capture edge, timed as data

The only crossing is telemetry. Words are captured on tel_valid in clk_tel
and written into a four-entry asynchronous FIFO with Gray pointers and
two-flop synchronizers. The clk_core reader pops a word in the cycle after
the synchronized write pointer shows it, and keeps the newest temperatures
and a sticky shutter flag. The synchronizers run on the always-on branch,
and the reader on its own gate (section "Clock gating in idle").

Each domain's internal reset is also synchronized into the other domain and
clears that side of the FIFO there, so a reset of one domain alone leaves the
FIFO consistent. Every clock gate's enable is ORed with its domain's internal
reset, so that the reset reaches gated flops.

Reset lengths
~~~~~~~~~~~~~

Each reset port must be held low for at least 64 clk_core cycles and at
least 8 clk_tel cycles, with both clocks running. That covers the two-flop
synchronizer, the registered reset tree (two stages), the cross reset into
the other domain, which two flops of that clock carry and which must stay
high there for at least one of its edges, and the clearing of gated flops.
Nothing has to come back within the reset: after it ends, the other side
may go on clearing for up to three of its cycles, while both pointers are
still at zero. The port reaches only the
synchronizer's first flop, so the internal reset follows the port by four
edges in both directions. Control outputs are 0 from at most 6 cycles after
the port falls. After the port rises, clk_core logic leaves reset within 8
clk_core cycles and clk_tel logic within 4 clk_tel cycles.

Floorplan
---------

The RTL was first frozen at commit 6f2c1f3, and later changes need a
reason from a report, a review or a failing test. The outline was fixed at
that freeze from a starting utilization of 63%. Release 2.0 froze the RTL
again at commit cf3f3cd, with the clock gating of section "Clock gating in
idle", and keeps release 1.2's outline, pins and memory places. The
macros take 137,352 um\ :sup:`2` (40 x 20.33 x 166.6 plus 8 x 8.36 x 28),
and the cell area recorded at freeze was 6,888 um\ :sup:`2`, so the core
needed 228,952 um\ :sup:`2`. Two rows of twenty memories with ten channels
of 12 um and the notch fix the core width at 550.044 um, which gives a
height of 416.2 um. We round it to 1,540 rows (415.8 um), the nearest count
that keeps the pins of the flipped north memories on M4 tracks.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 550.044
     - 415.800
     - 228,708
   * - die (2.16 um margin)
     - 554.364
     - 420.120
     - 232,899

The core is 1.32 : 1 and the band between the memory rows is 82.6 um high.
That cell area was low. Summed by Liberty area, the synthesized netlist
of the frozen RTL has 8,413 um\ :sup:`2` of cells (runs/synth_cells.rst),
so the starting utilization of the fixed outline is 63.7%, not the 63.1%
derived at freeze. The routed block, with scan flops, the clock trees and
repair buffers, uses 65% of the core.

* Coefficient macros stand upright in two rows of 20, the north row flush
  with the core's top edge and the south row flush with its bottom edge. The
  north row holds lanes 0 to 3 west to east, and the south row lanes 7 and
  6, then a notch, then lanes 5 and 4, so that neighbouring lanes are
  neighbours on the die and lane 7 sits next to lane 0.
* The macro pins are on one long side, with clock, chip enable and address
  at one end. That end faces the band: north macros are MX and R180, south
  macros R0 and MY. Within a row, orientations alternate so that pin sides
  face each other across a routing channel of about 12 um, and backs abut.
  Channels hold no standard cells.
* The notch, about 20 um wide in the middle of the south row, holds the
  buffers of the south-edge pins, the clock entry and the telemetry
  receiver.
* The band between the rows holds all other standard cells. Pixel input pins
  are on the west edge and output pins on the east edge, within the band's
  height, on M4 and M6. Telemetry, sideband, test, clock and reset pins are
  on the south edge at the notch, on M5 and M7.
* Each lane's column table sits in the band, against its own macro row,
  below the lane's middle macro. Rows end 4 um short of each side of it,
  which leaves the router the horizontal tracks that the table's blockage
  and the power straps take from the gcells beside it.
* Each lane's logic is fenced, for global placement only, into the half of
  the band that faces its own memories. A strip of 28 um along the middle of
  the band is left for the distribution and gathering pipes, and the lane
  fences stop 30 um short of the notch, so that the drift estimator,
  configuration and basis unit have the middle of the band at full height.
* The input stage is fenced into the west 110 um of the strip and the output
  stage, with its queue, into the east 110 um, each next to its own pins.
  The cells of the configuration unit keep two free sites on each side, since
  its read-back multiplexers gather the tables and banks of all eight lanes.
* Signals route on M1 to M7. M8 and M9 carry only the power mesh, fed at the
  block's supply pins on M9.

Clock structure
---------------

clk_core enters at the south edge in the notch, where a BUFx12f next to
the pin drives the wire up to the band. The tree is built from that buffer
through fifteen gates, the eight lane gates and the west, centre, east,
reader, basis, drift and always-on gates, each placed by placement at the
centre of its own registers, and on below them through the fine-grain gates
that synthesis adds. Every clk_core register is below one of these fifteen
gates. The input stage and the west bus pipe are on the west gate, the
output stage and the east bus pipe on the east gate, the configuration unit
and the centre bus pipe on the centre gate, and the telemetry reader on a
gate of its own. The always-on gate is always enabled and carries the few
registers that must see the ports and the telemetry crossing in every
cycle. Every gate uses the same cell, and synthesis keeps every instance of
it, the always-on gate included, so the tree builder balances each gate's
branch against the others, and a whole subtree stops with its gate. clk_tel has a small tree
of its own.

The gates' enables come from registers and are ORed with the domain's
internal reset:

.. list-table::
   :header-rows: 1

   * - gate
     - enabled
   * - lane 0 to 7
     - from arming to the end of the drift update, and while a store or table packet is in progress, since the banks and tables are written and read only outside a frame
   * - basis
     - during arming, and from then to the end of the frame while a pass of the basis unit runs or is due and at a start marker's commit
   * - drift
     - during the drain and the drift update
   * - west, centre, east
     - while the unit has work (section "Clock gating in idle")
   * - reader
     - while the unit has work, and while a telemetry word or the clk_tel reset is on its way
   * - always-on
     - always

Clock gating in idle
~~~~~~~~~~~~~~~~~~~~

Between frames the unit only waits for the next beat. Up to release 1.2 the
west, centre and east gates were always enabled, and their 4,470 registers
drew 2.01 mW of the 2.81 mW of idle power at TT. From release 2.0 the three
gates share one enable, ``unit_clock_on``, which is low whenever no register
behind them would change at the next edge. The telemetry reader has its own
gate, so that a word arriving in idle wakes only its 70 registers. The
gating shows at no port: every port behaves cycle for cycle as with the
clocks running. The sideband outputs
come from registers behind the centre and west gates, which hold them while
the clock is stopped, since none of them changes in idle.

The always-on gate carries the registers that must run in idle:

.. list-table::
   :header-rows: 1

   * - registers
     - unit
     - reason
   * - reset synchronizer and reset tree of clk_core (4)
     - ``dcu_reset_sync``
     - a reset must reach the gated flops while their gates are off
   * - write-pointer synchronizer (6)
     - ``dcu_telemetry``
     - compared with the read pointer, it says that a word is waiting
   * - clk_tel reset synchronizer in clk_core (2)
     - ``dcu_telemetry``
     - a reset of clk_tel alone must clear the reader
   * - s_axis_tready
     - ``dcu_ingress``
     - sees s_axis_tvalid in the cycle in which a beat is first presented
   * - start waiting
     - ``dcu_ingress``
     - sees a start of frame presented outside a frame
   * - stop and its relay (2)
     - ``dcu_egress``, ``dcu_ingress``
     - follow m_axis_tready and m_axis_tvalid in every cycle, also while the output stage's clock is stopped, and s_axis_tready obeys them

``unit_clock_on`` depends on register outputs only, with no port and no
latch in its cone. Each unit gives the OR of its own terms, some of which
are compares of registers:

.. list-table::
   :header-rows: 1

   * - unit
     - terms
   * - clk_core reset
     - internal reset
   * - input stage
     - s_axis_tready, start waiting, frame open, start held, input register valid, decode valid, and the frame begin, last and short pulses
   * - bus pipes (west, centre, east)
     - the valid flag of each stage
   * - telemetry reader (its own gate only)
     - a word waiting (read pointer unequal to the synchronized write pointer), word valid, and the clk_tel reset seen in clk_core
   * - configuration unit
     - sequencer not at IDLE, sb_busy, sb_frame_done, the lane, basis and drift enables, the memory window, the access register's valid bits, the table read tracking, every response stage and the response valid, and the one-cycle copy of the input stage's error flag and code while it differs from them
   * - output stage
     - response relay valid, queue not empty, m_axis_tvalid

The reader's gate opens on ``unit_clock_on`` or its own terms, since an
arming clears its shutter flag. The sequencer's phase counter holds at IDLE,
where release 1.2 let it count without using it. No other register below
the gates changes at an edge where their terms are low, so the enables are
exact, and they open from the state that the previous edge left. We check
that by simulating release 2.1's hand-off and this design side by side on
every vector set and comparing every port at every edge (make lockstep),
with the two later port changes of release 3.2 carried into the reference
as patches. The cases that cross the idle boundary:

* A beat first presented before edge n. The ready register sees it at n, as
  in release 1.2, and ready high enables the gates, so the gated registers
  see edge n+1, where the beat is accepted. A start of frame sets the start
  flag at n instead, and the configuration unit sees it at n+1. The first
  beat after idle therefore meets the same cycles as in release 1.2, be it a
  start, a pixel (stray) or a configuration header.
* Configuration read-back across idle. Registers keep their values while
  their clock is stopped, so a read after any idle time returns what was
  written before it.
* A telemetry word. The synchronized write pointer changes at edge n on the
  always-on branch. The compare opens the reader's gate for edge n+1, at
  which the reader pops the word, as in release 1.2, and word valid keeps it
  open for the update of the temperatures and the shutter flag at n+2. Words
  arrive at most once a clk_tel cycle of 5 ns, which is 6.75 clk_core cycles
  at 740.7 ps and 7.5 at 666.6 ps. Each word opens the reader's gate on its
  own, in any cycle of a wake-up for a beat, so no word is lost. At full
  telemetry rate the reader runs for two of those cycles, and the unit
  branches stay off.
* A reset of clk_core alone. The port reaches the always-on synchronizer,
  and the internal reset enables every gate, so every flop is reset. In the first cycle after the reset ends the ready register is 0 and
  sees the port as in any idle cycle.
* A reset of clk_tel alone. It reaches clk_core through the always-on
  synchronizer, and while it is high the reader's gate is open and the
  reader is cleared, as in release 1.2.
* Both resets. Each acts as alone, and the reset lengths of section "Reset
  lengths" are unchanged.
* scan_en opens every gate on its test enable, the always-on gate included,
  so every flop shifts. test_mode opens no gate, so at a capture edge the
  gates follow their enables, which come from scan flops.

The enable path starts at registers clocked about 200 ps after the gates at
SS and ends at the gates' latches, and its OR gathers terms from the whole
band, from the east edge to the west gate. That leaves it about 430 ps at
SS at 740.7 ps and about 356 ps at 666.6 ps, which every layout of its
grade must show at every corner. Of the
2.81 mW of idle power at release 1.2, 0.80 mW lay outside the three
branches (the tree above the gates, leakage and the rest), and the
always-on branch adds its 16 registers and their wire, so we expect 0.85 to
0.9 mW at TT with the workload's telemetry, against the limit of 1.0 mW.
Each telemetry word in idle adds two cycles of the reader's branch. The
release 2.0 layout gave 0.733 mW (run final-7, runs/idle_gating.rst), and
the release 2.1 frozen layout, with its spares, 0.663 mW (final-8).

The tree must hold clk_core skew to the specification's 60 ps at every
corner over every register and memory clock pin, gated or not, and we aim
at 35 ps. The ECO keeps the tree as built (its nets and cells are held),
so the update's wire capacitance moves the insertion delay and the skew,
and both are measured again on the ECO layout at every corner. Figures
of the release layouts are in the integration notes.

The plan first put a root buffer in the middle of the band, with a
balanced trunk to taps near it and the thirteen gates at the taps. We
built that structure from the same placement (runs/clock_structure.rst,
layout of commit f329bdf) and kept the tree from the entry buffer:

.. list-table::
   :header-rows: 1

   * - figure, clk_core
     - tree through the gates (built)
     - trunk with the gates at its taps
   * - skew SS / TT / FF, registers and memory clock pins
     - 40.8 / 28.8 / 25.0 ps
     - 41.8 / 30.0 / 31.7 ps
   * - insertion delay per branch, SS
     - 391 to 413 ps
     - 414 to 440 ps
   * - idle against full load, standard cells
     - 5.2%
     - 7.1%
   * - setup / hold after extraction, SS
     - +18.5 / +10.5 ps
     - -1.3 / -6.2 ps

Each column is a whole layout, with its own timing repair after the tree,
so the power and slack columns differ by more than the clock structure. The
trunk skewed no better and met neither setup nor hold, and that decided
the choice. Its lower power above the gates did not show as lower idle
power, and we did not split the clock power further.

Port budgets count from the mean clock arrival at the block's registers, so
the insertion delay of the tree is not part of them. Integration balances
the block's clock port against its measured insertion delay, which the
integration notes give for each corner.

Test
----

Full scan. Every flop is a DFFHQN with a synchronous reset and is swapped to
SDFH after the floorplan. Chains are stitched by location after global
placement, per clock domain, and no chain ends on a synchronizer's first
stage. Chain 31 holds exactly the clk_tel flops (165 with the spare flop of
section "Spare cells"), and chains 0 to 30
are balanced over the clk_core flops. Clock gates take scan_en on their
test enable. In shift mode scan_en is timed as data against both clocks,
with 1.0 ns outside the block like the other scan ports, so that the step
from shift to capture is checked at 250 MHz at every corner. In test_mode
the macros' chip enables are held low. The reset synchronizers are not bypassed in
test_mode. Their flops are on the chains, so a test sets the internal
resets by shifting, and a bypass would put the raw asynchronous port on the
reset path of every flop in functional mode too.

Power
-----

Full-load power is the workload's average while frames stream, at TT at
the grade's period. It is at most 55.2 mW in the 1.35 GHz grade and at most
61.4 mW in the 1.5 GHz grade, as derived in section "Two grades". Idle power
is standard-cell power with no frame in flight, after the drift update and
before the next start of frame. It must be at most 15% of full load and,
from release 2.0, at most 1.0 mW at TT on every layout (the frozen layout,
its ECO and the 1.5 GHz layout). Every gate but the always-on one is off
then. Release 2.1's ECOs were held by the 1% rule, under which full-load
power could rise by at most 1% over release 1.2's 52.53 mW. The rule does
not carry over to release 3.1. SLVT cells are at most 28% of all cells.
The repairs size every cell together and leave SLVT on paths with slack to
spare, so the route stage swaps SLVT cells back to their LVT twins (same
footprint), from the most setup slack down, until at most 25% are SLVT,
keeping 50 ps of setup slack through each swapped cell (flow/vt_recovery.tcl).
The repair after the tree also sizes many registers up to SDFHx4, whose
clock pin draws some 60% more internal power than those of SDFHx1 to
SDFHx3, and every register clocks at every cycle of a frame. The route
stage therefore swaps each SDFHx4 to the SDFHx3 of its Vt, which fits in
its footprint, where 50 ps of setup slack is left at the register and at
the driver of its data input (flow/drive_recovery.tcl).
Static IR drop is at most 3% per rail with 1.5 mW per 2048x39 macro and
0.5 mW per 64x64 macro.

Late kit update
---------------

The frozen design uses none of the masters that the update bans (every SLVT
flop, latch and clock gate, and every xp33 AOI and OAI in all Vts), by a
don't-use list from the first synthesis. The update itself is a script that
builds a changed copy of the kit at build time: capacitance per unit length
x1.10 on M2 to M7, and the banned masters marked don't-use. The ECO runs on
the frozen routed database and keeps outline, pins, macro placement and the
clock tree. The frozen layout is first extracted with the updated rules and
timed one mode and corner a session, as sign-off times it. The ECO then
replaces any banned master, and repairs only what that timing shows: setup
at endpoints under 10 ps, hold at endpoints under 6 ps (flat timing at the
parent can read hold inside a block a few ps worse than the block alone),
and any slew or capacitance violation. Hold cells take no setup slack below
the setup margin. Only new cells are legalized, and only the nets of new and
resized cells are routed again. The same layout is also timed at the fast
corner with every coupling capacitance left out, the hold side of the
crosstalk bound, and each endpoint that goes negative there gets one delay
cell in front of it where its setup slack can take the cell (section "Two
grades" gives the rule), since less coupling cannot add delay. Where nothing is under a
margin or under the bound, the ECO changes no cell. Its repairs move no cell
of the frozen layout, and it stops if one moves. The ECO's sign-off
configuration holds it to the frozen layout with its [frozen] check, which
covers ports, pins, pin order, outline, logic, clock tree and placement.
Its goals allow no cell of the frozen layout to be moved or removed, so the
check also covers the macro placement. At release 2.0 the ECO adds 8
delay cells in front of column-table write-data pins (run eco-5), and at
release 2.1 5 (run eco-6).

To leave the ECO room, the frozen layout keeps at least 20 ps of setup
slack at the slow corner after extraction on wire-dominated paths, and an
SLVT share of at most 24%, so that Vt swaps in the ECO stay under the
specification's 28%. The route stage's repair on global routes aims at
those 20 ps, and the last stage repairs what extraction reads under them,
since a draw of the placement came out of extraction 27 ps under its
estimate (runs/spares.rst). At release 2.0 the frozen layout has +45.0 ps
at SS in sign-off and 22.9% SLVT, and with the updated rules the sign-off
gives +38.6 ps (release 1.2: +51.7 and +48.3 ps, 18.5% SLVT). At release 2.1
the frozen layout has +38.7 ps and 19.2% SLVT, and the update takes the
configuration unit's broadcast to the coefficient banks to +13.4 ps, over
the ECO's margin of 10 ps, so the ECO leaves it.
Release 1.1 quoted +42.9 ps on that broadcast, the flow's timer then
reading a gate whose two inputs share a net as switching both at once.

Spare cells
-----------

A logic fix found after the masks are made can only use cells that are
already in the base layers, so the frozen layout carries spare cells from
release 2.1. We size them from the fixes that they must serve:

- A term added to a register's next state (an enable, a clear, a select or a
  compare) takes one to three two-input gates and an inverter in its cone.
  We plan for two such fixes in each cluster: two each of NAND2, NOR2, AND2
  and OR2, one AO21, one OA21, one XOR2 and four inverters (15 cells).
- The net that brings the new term from another unit needs repeaters. The
  clusters stand 40 to 100 um apart along the band, and a BUFx4f drives
  100 um of M4 with an edge well inside the kit's 320 ps limit, so a route
  takes one or two buffers from each cluster it passes. Six buffers a cluster
  let three routes pass any cluster.
- A fix that needs a state bit or one more cycle takes a flop. Each cluster
  has two scan flops. Most sit on their unit's gated clock, so that taking
  one changes neither the clock tree nor idle power, but the fix must then
  also add the flop's change condition to that gate's enable, for which the
  cluster's OR2 serves. The input and output stages have one flop each on
  the always-on branch, for fixes next to the registers that watch the ports
  while the unit's clock is stopped, and the notch has one on clk_tel.

Each cluster thus holds 23 spares, and its 36 inputs are tied low by five
TIELOx1 cells of at most eight loads each. There are 21 clusters, one at the
centroid of each unit's cells after the first global placement:

.. list-table::
   :header-rows: 1

   * - clusters
     - cells of
     - spare flops clocked by
   * - input stage
     - u_ingress
     - west gate, always-on gate
   * - output stage
     - u_egress
     - east gate, always-on gate
   * - configuration
     - u_config
     - centre gate
   * - drift estimator
     - u_drift
     - drift gate
   * - south notch
     - u_telemetry
     - telemetry reader's gate, clk_tel
   * - lane 0 to 7
     - g_lane[k].u_lane
     - lane k's gate
   * - column table 0 to 7
     - g_lane[k].u_lane.g_table
     - lane k's gate

That gives 483 spares, 0.73% of the 66,418 cells placed at release 2.0, and
588 cells with the tie cells, in about 62 um\ :sup:`2` of row. The count
follows from the fixes above and stays below the usual 1%. Every master is
LVT (NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, XOR2x1, INVx2, BUFx4f,
SDFHx1, TIELOx1), and none is on the late kit update's list, which bans the
SLVT flops, latches and clock gates and the xp33 AOI and OAI cells. The spares
are made after the first global placement and held at their cluster while
the chains are stitched and the timing-driven placement runs, then legalized
with the rest. Spares, tie cells and tie nets are dont_touch from then on, so
that no repair sizes, moves or buffers them. The tree builder gets the spare
flops free for its own step, since it connects their clock pins. The gates'
outputs are open. The spare flops are full scan flops on the chains,
stitched by location like every other flop, with D tied low, so their QN
drives the next flop's scan input. One spare flop is on clk_tel, so chain 31
holds 165 flops.

Reset-entry ECO
---------------

Release 2.0 registers s_axis_tready and clears it on the internal reset, so
a beat presented at the first edge at which the clk_core logic samples its
reset (E5 in section "Reset entry" of the interface note) completes its
handshake there and is then cleared. That breaks the specification's rule
that no port accepts a transfer while the logic behind it is in reset. The
fix clears the ready register one cycle earlier, on rst_next, the reset
tree's first register (tree1), which the synchronizer already holds. It is
made as a functional ECO on the kit-updated database, in metal only, and
that database becomes the hand-off. The frozen RTL stays as it is. The RTL
change is a patch in eco/ (reset_entry.patch) that make applies to a copy,
and the ECO's testbench lives in eco/tb/. This was release 2.1, which
rebuilds from commit cd38423. From release 3.0 the fix is in rtl/, so release
3.1 does not rebuild this ECO, and the reset-entry bench in eco/tb/ runs on
the RTL and on every routed netlist.

Synthesis folds rst into the ready register's next-state cone, where it
reaches one gate pin. The patch replaces rst by (rst | rst_next) at that pin
with one spare gate, an AND2 where both signals are active low there and an
OR2 where both are active high. The data paths into the register keep their
cells and their slack. An AND2 on the D pin itself would have landed on the
input path from s_axis_tvalid, the block's tightest port path. The script
finds the registers by name, walks the cone back from D to find the pin,
takes the sense of rst at the pin and of tree1's QN from the count of
inversions through the synchronizer, and stops if rst reaches the cone at
more than one pin or the senses differ.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - source
     - u_reset_core.tree1 at the top of the notch
   * - sink
     - the gate in the ready register's cone that takes rst, in the input stage
   * - spares taken
     - the AND2 or OR2 nearest that gate, and spare buffers from the clusters on the way, the first within 30 um of tree1 so that the flop drives a short wire, the others at most 100 um apart
   * - new path budget
     - 740.7 ps less 20 ps of uncertainty, the flop's setup time, the skew between the notch and the west end and 5% OCV, from a register on the always-on branch through the rest of the cone
   * - data paths into the register
     - unchanged

The script reconnects the spares, destroys the wires of every net whose
pins changed (the new nets, the pin's old net, tree1's QN net and the tie
nets that lost a pin) and routes them with the router's incremental mode,
with every cell in place and the filler cells left as they are. It adds,
removes, moves, resizes and swaps no cell, so the base layers stay as they
were, and it stops if any cell, fill included, differs in master, place or
orientation from the kit-updated layout. Timing is repaired by metal only,
if at all, by the choice of spares and layers. The new path is timed at
three corners in both modes, and antennas and the router's checks run on the
result.

The ECO has its own sign-off configuration (signoff/dcu_reset_eco.toml)
with the same locked limits. Its [frozen] table holds it to the kit-updated
layout: base layers, ports, pins, pin order, outline and clock tree, with
goals of 0 on cells added, removed, moved and resized. Its synthesized
netlist and RTL are those of the patched copy, and its testbench adds the
reset-entry bench. Equivalence proves the ECO netlist equal to the patched
RTL.

Tests of the fix:

- eco/tb/dcu_reset_entry_tb.sv presents a beat in every cycle around each
  reset entry in IDLE, ARMING and FRAME, for rst_core_n alone and for both
  resets, and fails on any handshake at E5 to R4, on ready high at E5 to R5
  and on m_axis_tvalid or a sideband output high at E6 to R5. It judges the
  ports only, so it also runs on the netlists. It fails on the frozen RTL in
  FRAME at every entry and in IDLE in the phases where ready is high. In
  ARMING release 2.0's ready rises only for the start beat, so an entry
  fails there only in that one cycle.
- A mutant that reverts the fix in the patched copy must fail that bench.
- The lockstep bench runs the patched RTL beside release 2.0's and allows
  exactly one difference: s_axis_tready low in a cycle in which rst_core is
  high and release 2.0's ready is high.
- The locked testbench passes on the patched RTL and on the ECO netlist.

Speed grade of 1.5 GHz
----------------------

Release 3.0 is the same block closed at 666.6 ps (1.5 GHz) at SS in
functional mode. Its function is that of release 2.1's hand-off, the frozen
RTL with the reset-entry fix, which release 3.0 folds into rtl/. Every port
behaves cycle for cycle as in release 2.1, except in the two cases that
release 3.2 changes (sections "Output stall and the stop loop" and "Frame
sequencing"), and the outline (554.364 x
420.120 um), the pins, their layers and their order are those of release
2.1's abstract, so the chip's integration does not change. Every other
limit is the 1.35 GHz grade's (signoff/dcu_1500.limits.toml), except the
full-load power limit, which differs between the grades (section "Two
grades"). The block is
a new tape-out, so it is built on the updated kit from synthesis on and
needs no kit-update ECO. From release 3.1 both grades build from the head
of the main line (section "Two grades"), and release 2.1's hand-off is
still rebuilt from commit cd38423.

We first laid out the release 2.1 RTL, with the reset-entry fix, at 666.6
ps on the updated kit with the release 2.1 flow (runs/grade_trial.rst). The
worst func setup path of each class at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - after the tree
     - routed, before the last stage
     - final, extracted
   * - lane arithmetic
     - +32.7
     - +0.7
     - +37.7
     - +37.7
   * - coefficient read
     - >= 100
     - +38.9
     - >= 100
     - >= 100
   * - configuration broadcast to the banks
     - +45.5
     - -30.5
     - +23.1
     - +23.1
   * - 128-bit buses across the band
     - +61.7
     - +7.0
     - +47.6
     - +47.6
   * - ports
     - +33.6
     - -11.4
     - -59.0
     - +1.3
   * - control and telemetry
     - +38.9
     - +3.9
     - -23.3
     - +10.2

Slacks are in ps, placement with ideal clocks, and the first two columns
come from the flow's estimate. That run's tree stage first came out at
-717 ps, which was not a path of the design at all. The stage's last step
repairs shift-mode hold in a session that holds both modes' constraints,
and there the tool's hold repair also won back setup for scan_en endpoints
that the merged constraints show at -1,547 ps. It resized 29,803 cells for
that. With the flow fixed (below) the 2.1 RTL closes at +1.3 ps setup and
+3.8 ps hold, with 25.3% SLVT and 69,922 cells, but clk_core skew is 53.0
ps at SS against the aim of 35. One register of the distribution stage at
lane 5 is 37 ps later than the mean. It is one of eleven registers behind
one of the fine-grain gates that synthesis gives the distribution stage,
and they span 127 um of the band. The crosstalk bound of that layout is -144.1 ps, with 1,348 func
endpoints negative under it, 968 of them on the configuration broadcast.

No class was negative after the last stage of that trial, so the first
changes were in the flow. Runs on the grade's own flow then called for two
changes of the RTL's timing (runs/grade_trial.rst):

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - outcome
   * - clk_core period 666.6 ps in func mode, the crossing bounds at one such period
     - the grade
     - every run
   * - the updated kit's layer RC in every stage's estimate and its extraction rules at every corner, the banned masters don't-use from synthesis on
     - the kit of this tape-out
     - every run
   * - the shift-mode hold repair may take setup in its merged session, and setup is repaired after it on the func constraints alone
     - the -717 ps of the first tree stage
     - +1.3 ps final setup
   * - the tree is kept as built through every later repair
     - the repair moved one register to another branch for slack
     - +20.1 ps setup, skew 46.7 ps at SS
   * - gate cloning in the tree builder
     - the distribution stage's gates span the band
     - rejected: skew 31.1 ps at SS, but about 2.5 mW more clock power at full load, over the grade's limit
   * - a routing rule of double spacing for the rd_out nets and the configuration broadcast's nets, assigned before global routing
     - the crosstalk bound, whose negative endpoints are mostly on the broadcast
     - the bound's worst func setup from -97.3 to -71.3 ps and its negative endpoints from 634 to 209, router clean
   * - the distribution stage's last hop loads in 16-bit lane groups, each on a copy of the valid flag (RTL)
     - a fine-grain gate over eleven registers of two lanes, 127 um apart, left one register 36 ps late at SS
     - each lane's bits get a gate of their own; skew 35.7 ps in one draw, 42.0 in the next
   * - the output queue's pointers and count are formed for both values of m_axis_tready, which then selects them (RTL)
     - the routed layout read -110.6 to -149.1 ps on 176 endpoints from m_axis_tready
     - -23.2 ps on one endpoint before the last stage, +20.1 ps after it

The tree builder's cloning has no per-gate choice and also copied unit
gates, whose copies sit on the ungated trunk, and holding the unit gates
out of it made the builder add about 300 clock buffers below them. The
grade therefore builds its tree without cloning and leaves the skew aim
open at SS.

RTL changes
~~~~~~~~~~~

- The distribution stage (dcu_bus_pipe) loads its last hop in groups of
  16 bits from the top bit, each on its own copy of the valid flag, so that
  the bits of each lane's pixel share a clock gate. The copies equal the
  flag at every edge.
- The output stage forms the queue's next pointers and count for both
  values of m_axis_tready, which selects them as the last step.
- The reset-entry fix of release 2.1 goes into rtl/: dcu_reset_sync gives
  rst_next (tree1), and the input stage clears s_axis_tready on rst or
  rst_next.
- The lanes' and other units' assertions are masked before the first reset
  by a check flag with an initial value of 0, since in a two-state start
  from random values the flag itself could start at 1. The flag feeds only
  assertions, so synthesis removes it.
- An assertion in each lane checks that every column-table read follows
  the last write of that column: a column read ahead for a pixel is marked
  in flight until the pixel passes the write stage (written or, in a scene
  row whose edge gate is closed, not), and a read of a column in flight
  fails. The marks are cleared by the internal reset, when arming flushes
  the queue and when a restart beat refills it, and the filler issues no
  read past index 10,239, so a frame cut short or a reset in mid-frame
  leaves no mark behind. After a restart the refill may read a column that
  a beat of the short frame has yet to write. Row 0 takes only R from that
  read, and the pixel path never writes R, so the clearing hides no fault.
- The run-ahead stays as in release 2.1. The queue holds 8 entries, so a
  column is read at most 8 pixels ahead of its pixel, and the pixel's word
  is written back 5 cycles after the pixel enters the lane (subtract,
  saturate, gradient, gate, accumulate). The next read of the same column,
  for the pixel 40 beats later, waits until 32 later pixels have entered,
  so distance plus depth is 13 beats against the recurrence of 40.

The latency stays 8 cycles with no variation, one pixel per lane per
cycle, 10,240 cycles a frame, and the coefficient read one cycle with the
five-way select.

Budgets at 666.6 ps
~~~~~~~~~~~~~~~~~~~

A path between registers has 666.6 ps less 20 ps of uncertainty and the
capture register's setup time. With about 420 ps of insertion at SS, the
5% derate on launch and capture clocks costs about 20 ps after the common
path is credited, and the 35 ps of skew aim comes on top. The coefficient
read (macro clock to output with its 10% derate, up to 166 um of rd_out
wire and the select) had more than 100 ps to spare at 666.6 ps in the
trial. The input budget of 300 ps leaves 346.6 ps inside the block, and
the output budget of 335 ps leaves 311.6 ps, both counted from the mean
clock arrival at the registers. Telemetry keeps 2.5 ns of its 5 ns, scan
shift stays at 250 MHz, and the crossing bounds are one period, 666.6 ps.

At the same energy per frame, full-load power scales with the clock:
release 2.1's 52.60 mW x 1.5 / 1.35 = 58.4 mW. The grade's limit is that
figure plus 5% for the larger cells and SLVT share that the shorter period
takes, 61.4 mW at TT. The 1% rule of section "Power" held release 2.1's
ECOs to release 1.2's 52.53 mW and does not apply to a new tape-out.
Idle power is leakage and the always-on part of the tree, which also
scales with the clock. Release 2.1's 0.663 mW becomes about 0.74 mW, plus
the leakage of the larger SLVT share (19.2% to about 24%) and the larger
unit gates that the tree builder sizes, against the limit of 1.0 mW. The
grade's layout draws 0.947 mW at idle and 60.61 mW at full load (run
grade-12). IR drop
follows full-load power and had 2.31% at release 2.1, so about 2.6% is
expected against 3%.

Flow, spares and checks
~~~~~~~~~~~~~~~~~~~~~~~

The spare mix of section "Spare cells" stays: every master is LVT and none
is on the update's list. The clusters are placed again at the centroids of
the new placement. The grade's own checks hold the outline, each pin's
place, layer and order, the supply pins included, to release 2.1's
committed abstract (make check-pins, which fails on a planted fault that
moves one pin), count
banned masters and SLVT, read skew and insertion by branch at every
corner, and flush every chain. The lockstep bench runs release 2.1's
hand-off RTL (its commit with the patch applied) beside the 3.0 RTL on
every vector set and on the reset-entry bench's stimulus, and allows no
difference. The grade is signed off by signoff/dcu_1500.toml, which
includes the locked limits, extracts with the updated rules at every corner
and runs the power workload at 666.6 ps.

The crosstalk bound is an estimate and no sign-off check. We aim at no
negative endpoint under it after the routing rule, and give its worst func
setup and endpoint count before and after. Should double spacing leave the
broadcast negative under the bound, the next step is a layer change of
those nets to M6 and M7, whose pitch is wider.

For integration, the grade keeps pins and outline but not every figure:
the clock insertion, the power at full load (release 3.0's 60.61 mW is
15.2% over release 2.1's 52.60 mW) and the
reset's minimum length in ns (64 clk_core cycles are 42.7 ns at 666.6 ps)
change, and the integration notes give the grade's values.

Two grades
----------

Release 3.1 builds and signs off both speed grades from one checkout with
one flow. The grade is a make variable, ``GRADE``, of 1350 or 1500, and no
script is copied for a grade. Both grades share the RTL (rtl/), the
floorplan and outline (554.364 x 420.120 um), the pins with their layers
and order (release 2.1's abstract of commit a97eba2, which make check-pins
reads), the macro placement, the spares, the clock structure (the tree kept
as built, no cloning), the routing rule (double spacing on the rd_out nets
and the configuration broadcast), every script, and the don't-use list of
the banned masters from synthesis on. The grade selects the rest:

.. list-table::
   :header-rows: 1

   * - item
     - 1.35 GHz grade
     - 1.5 GHz grade
   * - clk_core period in func mode
     - 740.7 ps
     - 666.6 ps
   * - kit of the layout
     - the installed kit, then the late kit update by ECO on the frozen routed database
     - the updated kit from synthesis on
   * - extraction rules
     - the installed kit's for the frozen layout, the updated kit's for the ECO layout
     - the updated kit's
   * - build folders
     - build/dcu (frozen), build/dcu_eco (ECO)
     - build/dcu_1500
   * - design file for sign-off
     - design.json
     - designs/dcu_1500.json, which is design.json at 0.6666 ns, written by scripts/grade_design.py
   * - sign-off configurations
     - signoff/dcu.toml (frozen), signoff/dcu_eco.toml (ECO, whose [frozen] table holds ports, pins, pin order, outline, logic, clock tree and placement to the frozen layout, with goals of 0 cells moved and 0 removed)
     - signoff/dcu_1500.toml
   * - locked limits included
     - signoff/dcu.limits.toml
     - signoff/dcu_1500.limits.toml
   * - full-load power limit at TT at the grade's period
     - 55.2 mW
     - 61.4 mW
   * - hand-off
     - the ECO layout
     - the grade's layout
   * - committed abstracts
     - views/1350
     - views/1500

The constraints take the clk_core period from one variable,
``CORE_PERIOD_PS``, which make sets and each sign-off mode passes in its
vars. The crossing bounds are one functional period of the grade. The
sign-off's constraint check holds each mode's period to the locked limits,
and its bench check holds the benches to the design file's period, so a
mismatch between make, the vars and the design file fails there. The hand-off
constraints are written by the timer with the period as a value. The
1.5 GHz sign-off runs the locked bench, the wake-up sets and the reset-entry
bench at 666.6 ps, and the checks that run once run them at 740.7 ps, so
both ratios of clk_tel to clk_core are simulated.

Both grades now share release 3.0's changes (the reset-entry fix, the
distribution stage's lane groups and the output queue's two-way pointers in
the RTL, and the routing rule), so the 1.35 GHz grade takes the 1.5 GHz
grade's limit at the same energy per frame: 61.4 mW x 1.35 / 1.5 = 55.26
mW, rounded down to 55.2 mW. The 1% rule of section "Power" held release
2.1's ECOs to release 1.2's 52.53 mW and does not carry over. Release 2.1's
hand-off drew 52.60 mW (run reset-1). Idle power is at most 15% of full
load and at most 1.0 mW in both grades.

The 1.35 GHz frozen layout keeps the margins of section "Late kit update"
(at least 20 ps of extracted setup slack at SS on wire-dominated paths, and
SLVT at most 24%), so that the ECO has room, and the flow's stages repair
with a 20 ps setup margin. make check-margins holds the whole frozen layout
to both, the 20 ps on every path at func SS. Release 2.1's update moved the
broadcast by at least 25 ps, so the ECO is expected to repair setup on
paths that keep only the 20 ps. The kit-update ECO (flow/eco.tcl) runs on the
frozen routed database as at release 2.1. It extracts the frozen layout
with the updated rules and times it one mode and corner a session, replaces
any banned master (none is expected, since they are don't-use from
synthesis on), and repairs only where that timing shows it, with margins of
10 ps for setup and 6 ps for hold. A frozen cell may be resized only to a
cell of the same footprint (another threshold voltage), and no buffer is
removed and no cone of logic rebuilt. Every frozen cell is locked while the
new cells are legalized into free sites, and only the nets of new and
resized cells are routed again, so no frozen cell is moved or removed. The reset-entry ECO of release 2.1 is not rebuilt, because its
fix is in rtl/.

The crosstalk bound is an estimate, and its hold side is the fast corner
with every coupling capacitance left out, in both modes. Each layout's last
step pads every hold endpoint that goes negative under it (in the last
stage, every one within 2 ps of it, since that stage's own cells and routes
shift neighbouring hold by up to a picosecond) with one delay
cell (HB1 to HB4 xp67, RVT), by one rule for the last stage and the ECO
(flow/bound_hold.tcl): the smallest cell that covers the deficit, or else
the largest that the endpoint's worst setup slack over both modes and three
corners can take, or none. A cell covers its fastest arc at FF less 4 ps
(9, 16, 24 and 32 ps) and costs its SS delay at a slow input slew plus the
last stage's setup margin of 20 ps (68, 83, 100 and 119 ps of setup slack).
The timing lists only endpoints under 100 ps, and one missing from it is
taken at 100 ps. Endpoints left are reported with their figures. The 1.5 GHz grade pads in its
last stage (flow/finish.tcl), which release 3.0 left at -14.5 ps on 48
s_axis_tdata endpoints (run grade-12). The 1.35 GHz grade pads in its last
stage and again in the ECO at the updated rules (flow/bound_hold.tcl). The
bound's figures before and after are recorded on both hand-off layouts.

Before extraction the timer reads the clock of the always-on and west
branches up to 140 ps later than extraction does (runs/restart_arming.rst),
so the hold repairs of the tree and route stages would pad the paths from
the pixel, stream and telemetry inputs for hold misses that the routed
layout does not have, and take their setup. From release 3.3 those stages
hold the nets of these paths out of their repairs (hold_port_paths in
flow/setup.tcl). The last stage pads each of their endpoints that extraction
puts under the hold margin with a delay cell sized to its deficit, by the
rule above, and where no cell fits the endpoint's setup slack it puts the
single-load cells of the three levels before the endpoint in RVT.

The own checks run on the layouts as follows:

.. list-table::
   :header-rows: 1

   * - runs on
     - checks
   * - all three layouts (frozen, ECO, 1.5 GHz)
     - floorplan, clk_core skew (60 ps at every corner; the aim of 35 ps at SS is a figure), cells and banned masters (SLVT at most 28%), spares, pins against release 2.1's abstract, scan shift through the 32 chains at 250 MHz, idle and full-load power at TT at the grade's period with the layout's own extraction rules, power by branch, equivalence of the routed netlist with the RTL, the reset-entry bench on the netlist, and the crosstalk bound
   * - the frozen layout also
     - the margins for the ECO (make check-margins: 20 ps at func SS, SLVT at most 24%)
   * - the ECO layout also
     - the frozen comparison: make check-floorplan against the frozen layout, and the sign-off's [frozen] check
   * - once, since both grades share the RTL
     - the four-state check, the gate bench (idle clock edges), the lockstep with release 2.1's hand-off RTL (23 runs), the reset-entry bench on the RTL, and the column-order check

The floorplan, skew, cells, spares, pins, scan, power, timing and margin
checks each have a planted fault in the layout's sign-off configuration
that must fail them. Power by branch and the crosstalk bound give figures
only. Static IR drop (at most 3%) and the sign-off's own equivalence are
checks of the sign-off and are not repeated.

The whole run (make signoff) builds the three layouts, the two grades side
by side and the ECO after the frozen layout. It then runs three streams at
once: the 1.5 GHz sign-off followed by the ECO's, the frozen layout's
sign-off, each followed by the agreement of timing, and the own checks,
which run no sign-off. At most two sign-offs run side by side, because
three ran out of memory at release 2.1. The run fails on any miss.

CI builds both grades at full size side by side, and the ECO after the
frozen layout. On the frozen layout and on the 1.5 GHz layout it runs the
early sign-off on the placement, the floorplan and scan check and the
sign-off's layout checks (placement, macros, grid, routing, slack,
constrained endpoints, constraints and exceptions); on the ECO layout the
same layout checks, the floorplan check against the frozen layout and the
cell check; equivalence of the ECO netlist and of the 1.5 GHz netlist; the
frozen layout's margins; and the function checks once. The sign-off's
frozen check stops on an ECO that changed no cell, as release 3.2's did,
so CI leaves it to the release sign-off, where it is listed, and the
floorplan check against the frozen layout stands in.

From release 3.1 the 1.35 GHz grade is a new tape-out of the current RTL,
frozen at each release, and its frozen database is the one that make builds
in the same run as its ECO. Release 3.2 changes the RTL at the stream
ports (sections "Output stall and the stop loop" and "Frame sequencing"),
so it is a new tape-out of both grades: the 1.35 GHz grade is frozen again
from the new RTL, its kit-update ECO runs again on that frozen database,
and all three layouts are signed off again. At the updated rules no
endpoint of the new frozen layout falls under the ECO's margins, so the
ECO changes no cell. The change needs some 300
registers in the lanes, far more than the spare cells hold (two flops a
cluster), so it could not be made as an ECO. Release 3.3 arms the frame
that a start marker opens (section "Frame sequencing"), which is again a
new tape-out of both grades for the same reason: synthesis at 1.5 GHz
gives 18,702 registers against release 3.2's 18,162. Of the 540 more,
392 hold the coefficient words and residuals of index 0 in the lanes, 16
are the lanes' evaluation flags and 166 are the basis unit's published
and committed states, while the configuration unit no longer keeps its
own copy of DIE_REF, HOUSING_REF and FILTER (34). Between releases a change of
a shared script or of the RTL reshapes both grades, so such a change to the
1.35 GHz grade is made as an ECO on its frozen database. Release 3.1's
layouts rebuild from commit 85756e4, and release 2.1's frozen design and
its two ECOs from commit cd38423.
